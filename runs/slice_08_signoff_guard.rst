Slice: whole sign-off after the assertion guard
===============================================

The slice's assertions now start at the first reset (commit ``b974594``),
because the top's gate-level runs of T9 stopped at cycle 0 on the
crossbar's one-writer check: the slice's ``rst_n`` comes from band registers
that power up at any value. The guard is simulation code only; synthesis
wrote the same netlist byte for byte, so the layout S10 stands unchanged.

The fifth whole run (S12, 70 minutes at ``-j 4``, beside layout and IR runs
of the top) read S10 with the RTL of ``b974594``. It ends ``SIGNOFF PASS``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
         setup/func/SS  0.046564 ns, u_accum.stage3_label[0] to u_accum_memory.u_macro/wdata_in[17]
         hold/func/FF   0.010528 ns, u_output.u_divider.g_stage[0].stage_row_rest[2] to ...g_stage[1].stage_energy[17]/SI
   PASS  clocks       10 of 10 items passed
         slew/func/TT   33.177 ps (at most 60); 0 of 8026 pins over
         port_skew/func/SS/clk  0.010634 ns (at most 0.05); 0 of 540 port registers over
   PASS  ir           2 of 2 items passed
         drop/VSS       0.68386 % (at most 1), 4.79 mV at u_accum_memory.u_macro
   PASS  coverage     3 of 3 items passed
         lines          99.004 % (at least 90), 1093 of 1104
         branches       98.364 % (at least 90), 421 of 428
   PASS  mutants      2 of 2 items passed
         all            86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
         control        75 % (at least 70), 15 of 20 caught
   PASS  gatesim      24 of 24 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cfe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Coverage counts 24 more lines and 12 more branches than S11: the guard's
own code. The mutant draw is the same as in S11, and so are its survivors,
each a weakness of the testbench that stays listed:

- all: the table port's neighbor-write select (``cfe_table_port.sv:71``)
  stuck at 1; the merge unit's relink word bit 5 stuck at 1; the grower's
  snoop of the second candidate (``cfe_grower.sv:797``) stuck at 0; the
  grower's data index bit 6 stuck at 0 (``cfe_grower.sv:752``).
- control: the output unit's record count bit 6 and its increment's bit 0
  (``cfe_output.sv:353``); the status push's ``!label_valid`` stuck at 1
  (``cfe_output.sv:106``); the grower's ``ahead_valid`` stuck at 0
  (``cfe_grower.sv:388``); the table port's ``tbl_ready`` stuck at 1
  (``cfe_table_port.sv:43``).

The IR run is fed over the slice's 63 M6 pin shapes of each rail; the top's
IR run counts each slice at this run's 64.1 mW.
