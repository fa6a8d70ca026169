Slice: whole sign-off at two lanes
==================================

Three whole runs of the slice, S16 to S18, were made on the two-lane layout (layout S15,
175.392 x 113.4 um, GDS written without time stamps), each at ``-j 4`` and
with ``--record``, from a checkout of the commit named.

S16 (commit ``7afe016``, top grid of 2.0 um straps every 7.2 um, one stack a
landing) failed on IR, and its first start also failed LVS, since the slice
GDS then in the build was older than its DEF; the GDS rule now follows the
final database. After the GDS was rebuilt, every other check that S16 reached
passed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 3080 s
           fail drop/VSS: 1.0219 % (at most 1), 7.15 mV at u_accum_memory.u_macro (170.932, 44.64)

S17 (commit ``18bb508``, straps of 1.7 um every 5.4 um, one stack a landing)
failed the same way on the other rail and was stopped once its IR check had
ended:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2761 s
           fail drop/VDD: 1.0321 % (at most 1), 7.22 mV at u_accum_memory.u_macro (170.932, 45.024)

Closer landings did not help, since the drop gathers at each landing: a
stack's M7 pad may be at most 0.64 um across, so one stack feeds only 0.63 um
of the slice's M6 strap, where the 2.4 um stacks before the grid rework fed
2.3 um. An IR check of the slice alone (``--only power,ir``, through a
scratch configuration) with two stacks at each landing read 0.962%, and the
top's grid now puts two stacks 0.55 um either side of each strap's centre
over the slices (commit ``027f723``).

S18 (commit ``027f723``; the commit that records it calls it S15) on the doubled landings:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2572 s
   PASS  mutants      2 of 2 items passed, 4323 s
   SIGNOFF PASS cfe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==============  ==============
figure                                 S12 (4 lanes)   S18 (2 lanes)
=====================================  ==============  ==============
synthesized cells                      36,545          35,105
die                                    20,379 um2      19,889 um2
setup slack, SS                        +46.6 ps        +41.7 ps
hold slack, FF                         +10.5 ps        +9.9 ps
clock slew, port skew                  33.2, 10.6 ps   29.5, 6.2 ps
IR drop (worst rail)                   0.68%           0.96%
                                       (M6 pins)       (landings)
lines, branches covered                99.0%, 98.4%    99.2%, 98.6%
mutants caught, all and control        26/30, 15/20    28/30, 15/20
event time, two lanes                  --              701.9 of 812
=====================================  ==============  ==============

The control draw leaves five survivors (98, 99, 103, 105, 107), argued in the
record of the mutant tests. Paths that touch the memories rest on their
typical-only timing views and are estimates, as are the power and IR figures,
which count each memory at 3 mW.
