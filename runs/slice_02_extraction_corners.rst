Slice: extraction read in a session with two corners
=====================================================

The first final stage extracted the routed slice in a session with the slow
and the fast corner loaded and timed both from that one extraction. It
reported a hold miss at FF that the route stage, timed after its repair on
extracted wires, had not seen:

.. code-block:: text

   Endpoint: g_neighbor[2].u_memory.u_macro  (fakeram_256x64)
      0.0  145.2 v g_neighbor[2].u_memory.u_macro/wd_in[3]
    101.3  101.3   clock network delay (propagated)
     50.0  155.5   library hold time
    -10.3   slack (VIOLATED)

The ECO stage then found nothing to repair (the repair saw no hold
violation), and its report after routing read +12.4 ps on the same database.
Extracting once, writing the SPEF and reading it back for each corner gave
the route stage's figures on the same database: setup +26.1 ps at SS and hold
+12.8 ps at FF, against +70.3 ps and -12.5 ps from the extraction in the
session. ASAP7 has one set of extraction rules and sign-off reads one
parasitics file for every corner, so the SPEF read back for each corner is the
reading that counts.

Fix: the route, ECO and final stages write the SPEF of their extraction and
read it back with ``read_spef -corner`` for each loaded corner before any
report or repair. The timing views read that SPEF too.

========================  ===========================  ======================
figure                    extraction in the session    SPEF read per corner
========================  ===========================  ======================
setup WNS at SS           +70.3 ps                     +26.1 ps
hold WNS at FF            -12.5 ps                     +12.8 ps
========================  ===========================  ======================

Which reading sign-off agrees with was settled by its slack check, which
passed with the corrected flow (see the sign-off record).
