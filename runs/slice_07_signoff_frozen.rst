Slice: whole sign-off of the frozen slice
=========================================

The fourth whole run (S11, ``--record``, 79 minutes at ``-j 4``, beside a CI
run in a clean clone for most of it) read the slice S10, laid out from the
frozen RTL of commit ``8e480c5`` with the testbench of ``3f42804``. It ends
``SIGNOFF PASS``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS  0.046564 ns, u_accum.stage3_label[0] to u_accum_memory.u_macro/wdata_in[17]
         hold/func/FF   0.010528 ns, u_output.u_divider.g_stage[0].stage_row_rest[2] to ...g_stage[1].stage_energy[17]/SI
   PASS  clocks       10 of 10 items passed
         slew/func/TT   33.177 ps (at most 60)
         port_skew/func/SS/clk  0.010634 ns (at most 0.05)
   PASS  ir           2 of 2 items passed
         drop/VSS       0.68386 % (at most 1), 4.79 mV at u_accum_memory.u_macro
   PASS  coverage     3 of 3 items passed
         lines          98.981 % (at least 90), 1069 of 1080
         branches       98.317 % (at least 90), 409 of 416
   PASS  mutants      2 of 2 items passed
         all            86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
         control        75 % (at least 70), 15 of 20 caught
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS cfe_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The IR run is fed with ideal supplies over the slice's 63 M6 pin shapes of
each rail, not at the 10.8 um landing points of the top's grid, so the
0.68% is a lower figure than the slice will see in the top; that run is
still open. The memories' power and timing rest on their single typical
views, so power, IR drop and the paths that touch a memory are estimates.

===================  ==============  ==============
figure               S9 (S7, old)    S11 (S10)
===================  ==============  ==============
checks passed        25              27
setup slack          +36.8 ps        +46.6 ps
hold slack           +10.2 ps        +10.5 ps
IR drop, worst rail  0.67%           0.68%
clock slew at TT     31.2 ps         33.2 ps
synthesized cells    36,250          36,545
verdict              FAIL            PASS
===================  ==============  ==============
