Runs
====

Every run of the layout that decided something, in order. Setup is the worst
slack at SS in the functional mode, hold the worst slack at FF with
``scan_en`` free (shift paths included), both on the stage's own parasitics:
estimates up to global route, the extraction read back for each corner after
detailed routing. Overflow counts gcell edges over their derated capacity
(none of them short of tracks unless noted), DRC the router's markers. Area
is the cell area without fill and taps.

Slice
-----

===  =============================  ============  =========  =======  =======  ========  ====  ========  ======
run  change                         stage         WNS (ps)   TNS      hold     overflow  DRC   area um2  cells
===  =============================  ============  =========  =======  =======  ========  ====  ========  ======
S0   placement as handed over       place         +45.2      0        --       --        --    --        38,107
S1   clock tree, routes, adj. 25%   groute        +24.3      0        +10.0    1         --    6,424     40,786
S2   first detailed route           droute        --         --       --       1         359   6,456     41,196
S3   M5 guard at memory pin edges   route         +21.2      0        +11.6    1         0     6,456     41,196
S4   memories on nearest leaf       final         +25.9      0        +12.8    2         0     6,624     43,192
S6   memories on builder's leaves   final         +32.4      0        +12.6    0         0     6,396     40,265
S7   port buffers                   final         +32.0      0        +10.3    0         0     6,386     40,013
S10  bnd_last reset (RTL)           place         +44.7      0        --       --        --    --        38,565
S10                                 groute        +34.5      0        +10.5    0         --    6,347     39,890
S10                                 final         +40.3      0        +11.1    0         0     6,347     39,890
S13  two lanes, 175.392 um outline  place         +53.2      0        --       --        --    --        36,866
S13                                 groute        +27.6      0        +11.9    0         --    6,071     38,401
S13                                 final         +38.7      0        +10.3    0         0     6,071     38,401
S14  M4/M6 off the pin edge, 0.2    final         +38.2      0        +11.7    0         1     --        --
S15  the same at 0.15 um            final         +38.7      0        +10.3    0         0     6,071     38,401
S19  spare islands (trial)          place         +44.5      0        --       --        --    --        37,228
S19                                 groute        +30.1      0        +10.8    0         --    6,140     39,303
S19                                 final         +42.5      0        +11.5    0         0     6,140     39,303
S20  release 1.1: seed rule,        place         +42.9      0        --       --        --    --        37,385
S20  spares                         groute        +28.6      0        +10.6    0         --    6,137     39,176
S20                                 final         +34.1      0        +10.5    0         0     6,137     39,176
S21  release 1.2: port order,       place         +40.5      0        --       --        --    --        37,400
S21  saturated record, scan_en      groute        +24.5      0        +10.3    1         --    6,108     38,986
S21  free in shift, outline kept    final         +30.4      0        +12.7    1         0     6,148     39,473
===  =============================  ============  =========  =======  =======  ========  ====  ========  ======

Top
---

===  =============================  ============  =========  =========  =======  ========  =====  ========  ======
run  change                         stage         WNS (ps)   TNS (ps)   hold     overflow  DRC    area um2  cells
===  =============================  ============  =========  =========  =======  ========  =====  ========  ======
T0   placement as handed over       place         -124.8     -5,840     --       --        --     --        68,490
T1   routed slice's views, new RTL  place         -64.6      -365       --       --        --     --        75,062
T1                                  tree          -397.5     -1.2e6     --       --        --     --        --
T2   scan_en relaxed, layout mode   place         -14.6      -40        --       --        --     --        70,559
T2                                  tree          -188.4     -1,258     +9.9     --        --     12,078    75,862
T2                                  groute        -171.1     -1,092     +9.9     30        --     12,612    81,724
T3   slice memory clocks balanced   tree          -46.5      -283       +10.0    --        --     11,784    72,821
T3                                  groute        -14.2      -44        +10.0    81        --     12,226    76,043
T3                                  droute        --         --         --       --        2,855  --        --
T4   edge-detail abstract, pins     tree          -65.1      -465       +10.0    --        --     11,888    73,670
T4   off M6 straps                  groute        -19.2      -34        +10.0    57        --     12,211    76,624
T4                                  final         +0.9       0          +12.3    57        24     12,296    77,713
T6   band RTL at 42,424 cells,      groute        -17.4      -68        +10.3    34        --     10,347    58,551
T6   slice S10                      final         +1.3       0          +12.2    34        29     10,573    61,530
T7   core 1.08 um inside east and   groute        +1.8       0          +10.0    48        --     10,234    56,619
T7   west edges                     final         +0.9       0          +12.2    48        0      10,464    59,665
T8   band RTL at 40,956 cells       place         -69.8      -752       --       --        --     --        48,777
T8   (inverted storage)             groute        +10.2      0          +10.2    63        --     10,164    56,744
T8                                  final         +11.4      0          +11.9    63        0      10,380    59,535
T10  M8 straps between the M6       place         -70.8      -359       --       --        --     --        48,768
T10  strap pairs                    groute        +1.9       0          +9.9     52        --     10,547    60,852
T10                                 final         +6.6       0          +12.1    52        0      10,735    63,354
T11  channel straps joined (M9)     final         +6.6       0          +12.1    52        0      10,735    63,354
T12  M9 straps 2.4 um               place         -71.4      -382       --       --        --     --        48,751
T12                                 groute        -10.2      -18        +10.0    68        --     10,584    60,575
T12                                 final         +8.7       0          +12.3    68        0      10,827    63,776
T14  M5 guard at the slices' clock  final         +8.7       0          +12.3    68        0      10,827    63,775
T14  pins (route stage)
T16  two lanes, M9 2.0 um at 7.2    final         -0.3       -0.3       +12.0    38        8      10,324    58,349
T17  top guard along slice pins     droute        --         --         --       --        110    --        --
T18  slice S15, M9 offset 0.8 um    final         +13.5      0          +12.2    38        0      --        --
T19  narrow stacks taken out        place         -67.7      -240       --       --        --     --        48,172
T19                                 groute        +0.1       0          +10.0    38        --     10,177    57,119
T19                                 final         +2.2       0          +12.0    38        0      10,412    60,178
T20  M9 1.7 um at 5.4, hold margin  groute        +4.7       0          +4.0     60        --     10,180    56,655
T20  4 ps, ECO hold-chain trim      final         +13.0      0          +8.2     60        0      10,200    56,947
T22  two stacks a landing over      groute        +7.4       0          +6.4     45        --     10,135    55,859
T22  the slices                     final         +13.3      0          +6.0     45        0      10,135    55,859
T24  hresetn port buffer (ECO)      final         +13.3      0          +6.0     45        0      10,135    55,860
T25  spares, closing ingress        place         -76.7      -776       --       --        --     --        48,123
T25  (trial, 1.0 scan)              groute        +0.7       0          +9.3     61        --     10,098    55,681
T25                                 final         +16.2      0          +10.8    61        0      10,136    56,178
T26  scan segments in columns       final         +11.9      0          +5.2     81        0      10,360    58,840
T27  scan segments in one sweep     final         +12.1      0          +4.9     68        0      10,238    57,371
T28  release 1.1: T27's scan,       place         -34.2      -111       --       --        --     --        47,975
T28  spares, closing ingress, S20   groute        +4.4       0          +4.1     48        --     10,218    56,320
T28                                 final         +12.4      0          +9.2     48        0      10,233    56,721
T29  scan behind the slices         final         +13.4      0          +10.5    45        0      10,229    56,702
T30  release 1.2 on S21: closing    place         -0.1       -0.1       --       --        --     --        48,602
T30  rule, group energy clamp,      groute        +12.9      0          +6.5     62        --     10,379    57,462
T30  scan_en free in shift          final         +12.6      0          +6.6     62        0      10,409    57,865
T31  T30 with hclk in phase with    place         -8.2       -8.2       --       --        --     --        48,645
T31  clk in shift                   groute        +18.9      0          +6.4     61        --     10,375    57,573
T31                                 final         +21.0      0          +8.7     61        0      10,411    58,010
T32  T31 with scan_out[9]'s output  place         -0.1       -0.1       --       --        --     --        48,602
T32  delay restored (the same       groute        +12.9      0          +6.5     62        --     10,379    57,462
T32  figures as T30)                final         +12.6      0          +6.6     62        0      10,409    57,865
T33  release 1.3 on S21: group       place         -7.5       -7.5       --       --        --     --        49,054
T33  sums exact for 256 records     groute        +8.8       0          +4.3     45        --     10,486    59,163
T33                                 final         +6.2       0          +6.6     45        0      10,507    59,421
===  =============================  ============  =========  =========  =======  ========  =====  ========  ======

ECO design
----------

E1 is the late change on the slice S15, E2 the top T24 over E1's views. E1's
first row is the change itself (the new cells placed and routed), the second
the timing ECO round behind it, the third the final database. M1 rewires
spare cells of S20 by an edit list, with no cell added or moved.

===  =============================  ============  =========  =========  =======  ========  =====  ========  ======
run  change                         stage         WNS (ps)   TNS (ps)   hold     overflow  DRC    area um2  cells
===  =============================  ============  =========  =========  =======  ========  =====  ========  ======
E1   seed rule on the routed S15    change        -19.3      --         +10.2    --        0      --        38,426
E1   (72 nets, 29 cells in, 4 out)  ECO round     +22.4      0          +10.2    --        0      --        38,508
E1                                  final         +22.3      0          +10.3    --        0      6,080     38,508
E2   T24 over E1's views            final         +13.3      0          +6.0     --        0      10,135    55,860
M1   metal-only rehearsal on S20:   final         +34.1      0          +10.5    --        0      6,137     39,176
M1   spare buffer, inverter pair
===  =============================  ============  =========  =========  =======  ========  =====  ========  ======

Whole sign-off runs
-------------------

=====  ================  ===============================  ==============================================
run    layout            verdict                          failed checks
=====  ================  ===============================  ==============================================
S5     slice S4          SIGNOFF FAIL                     clocks, electrical, bench, coverage, mutants,
                                                          gatesim, record
S8     slice S7          SIGNOFF FAIL                     bench, coverage, mutants, gatesim (top's RTL
                                                          and testbench)
T5     top T4            not reached; see record          size, structure (of the first ten checks)
S9     slice S7          SIGNOFF FAIL                     mutants (25 of 30), gatesim (a pending row
                                                          that no longer failed)
S11    slice S10         SIGNOFF PASS                     none (27 passed)
T9     top T8            see record                       ir (grid fault), gatesim (slice assertion
                                                          before reset); 22 checks passed
S12    slice S10         SIGNOFF PASS                     none (28 passed)
T13    top T12           stopped at the DRC; see record   routing (8 end-of-line markers on M5 at four
                                                          slices' clock pins); 20 checks passed
T15    top T14           SIGNOFF FAIL                     drc (grid via stacks: M7 pad width, V6
                                                          spacing; M9 width at channel joins), levels
                                                          (slice GDS rewritten with new time stamps);
                                                          27 checks passed
S16    slice S15         SIGNOFF FAIL                     ir (VSS 1.022%, one stack a landing on the
                                                          7.2 um grid)
S17    slice S15         stopped after its IR check       ir (VDD 1.032%, one stack a landing on the
                                                          5.4 um grid)
S18    slice S15         SIGNOFF PASS                     none (28 passed), two stacks a landing
T22w   top T22           killed after 12 minutes          none failed; the machine ran out of memory
                                                          with a build and a layout trial beside it
T23    top T22           stopped after 30 minutes         electrical (hresetn meets logic with no port
                                                          buffer); 13 checks passed by then
T24w   top T24           SIGNOFF FAIL on the two pending  none: every item of the 29 checks passed, with
                         rows alone                       DRC at 0 and levels on S18; the rows
                                                          cfe_top:drc:* and cfe_top:levels:* had nothing
                                                          left under them and are removed
ES1    ECO slice E1      SIGNOFF PASS                     none (29 passed); frozen 0 cells moved, goal
                                                          at 0% of 3%
ET1    ECO top E2        SIGNOFF FAIL                     grid (372,926 supply pins of the fill on no
                                                          net: the DEF read by the change stage carries
                                                          no supply rules); 29 checks passed, DRC 0
R1-S   slice S15         SIGNOFF PASS                     none (29 passed); ``make signoff`` from a
                                                          clean checkout of ``63f503b``, layouts
                                                          rebuilt bit for bit
R1-T   top T24           SIGNOFF PASS                     none (30 passed), levels on R1-S
R1-ES  ECO slice E1      SIGNOFF PASS, release bars       none (30 passed); 0 cells moved
R1-ET  ECO top E2        SIGNOFF PASS, release bars       none (30 passed), levels on R1-ES
EF1    ECO slice E1      PARTIAL, frozen, placement,      none; only the four removed gates excepted,
                         goals                            placement 0 changes, 0% moved
S20r   slice S20         PARTIAL, --record on bench,      none; setup +35.0 ps, hold +9.5 ps,
                         size, placement, routing,        64.58 mW, 34,940 synthesized cells
                         slack, power, goals
R2-S   slice S20         SIGNOFF PASS, release bars       none (29 passed); ``make signoff`` from a
                                                          clean checkout of ``b02bbc2``
R2-T   top T28           SIGNOFF FAIL, release bars       equiv, rtl (scan inputs of slices 0 and 4
                                                          driven by the band segments); 28 passed
T29c   top T29           PARTIAL, equiv, rtl, crossings,  none; setup +5.4 ps, hold +10.8 ps
                         structure, slack, electrical,
                         placement
E3     --                change stage only, no patch      none run; 0 nets changed, 0 cells added,
                                                          removed or moved, DEF equal to S20's
T28r   top T28           PARTIAL, --record on size,       goals only (no bench in the run, so no event
                         placement, routing, slack,       time); setup +15.2 ps, hold +3.0 ps, power
                         power, goals                     without the slices, not recorded
M1p    metal slice M1    PARTIAL, frozen, equiv           none; base layers and logic frozen, 0 cells
                                                          added, removed, resized or moved, 8 nets
                                                          rerouted
R3-S   slice S20         SIGNOFF PASS, release bars       none (29 passed); ``make signoff`` from a
                                                          clean checkout of ``f506684``
R3-T   top T29           SIGNOFF PASS, release bars       none (30 passed), levels on R3-S; setup
                                                          +5.4 ps, hold +10.8 ps, 526.7 mW
M1s    metal slice M1    SIGNOFF PASS, --record           none (29 passed); frozen base layers and logic,
                                                          0 cells moved, 8 nets rerouted
R4-S   slice S21         SIGNOFF PASS, --record           none (28 passed); ``make signoff`` from a
                                                          clean checkout of ``e4d5435``; setup +41.9 ps,
                                                          hold +12.6 ps, 64.60 mW
R4-T   top T31           stopped                          crossings (the reset crossing in shift mode,
                                                          listed for functional mode only)
R4-T2  top T31           SIGNOFF FAIL, --record           constrained (``scan_out[9]`` without output
                                                          delay); 28 passed, setup +8.6 ps
R4-T3  top T32           SIGNOFF PASS, --record           none (29 passed), levels on R4-S; setup
                                                          +12.4 ps, hold +6.6 ps, 527.0 mW
R5-S   slice S21         SIGNOFF PASS, release bars       none (29 passed); ``make signoff`` from a
                                                          clean checkout of ``3373886``
R5-T   top T33           SIGNOFF FAIL, release bars       record (excepted endpoints 17,432 against
                                                          17,382); 29 passed, setup +11.0 ps, hold
                                                          +4.0 ps, 526.8 mW
R5-X   top T33           PARTIAL, --only exceptions       none; the exceptions' figures recorded
                         --record
R6-S   slice S21         SIGNOFF PASS, release bars       none (29 passed); ``make signoff`` from a
                                                          clean checkout of ``e926367``; setup +41.9 ps,
                                                          hold +12.6 ps, 64.60 mW
R6-T   top T33           SIGNOFF PASS, release bars       none (30 passed), levels on R6-S; setup
                                                          +11.0 ps, hold +4.0 ps, 526.8 mW
=====  ================  ===============================  ==============================================

SLVT stays barred through placement and is freed for repair behind the tree
at the top alone: 14,668 of 77,713 cells (19%) in T4 and 7,016 of 59,535
(11.8%) in T8, 12,527 of 63,776 (19.6%) in T12. The slice uses none. Cell counts here include the clock tree
and repair buffers; the synthesized counts that the size check reads are
36,555 for the slice (S10) and 40,956 for the band (T8, slices and buffers
aside).
