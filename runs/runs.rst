..
   ==========================================================================
   runs.rst : flow runs of both revisions
   ==========================================================================

================
Waikato-TSA Runs
================

Each run below went from the RTL through synthesis, scan replacement,
floorplan, power grid and placement with ``make place``. Timing is at
slow_1p08V_125C with ideal clocks, 5% derates, estimated parasitics and the
functional constraints. Hold is shown for completeness only, since no clock
tree exists yet. Area is the placed standard-cell area without the SRAMs.
The RTL was still being completed during these runs, so the first three
differ a little in their netlists.

The back-end runs (``cts-1`` on) go on from a placed database through scan
stitching, the clock trees, routing and fill. Their setup is at the slow
corner and hold at the fast corner (fast_1p32V_m40C), with propagated
clocks. A routed run gives its figures from extracted parasitics, an
unrouted one from the placement estimate. The back-end runs start from the
netlist with shared tie cells and a transform width of 11 bits, except
``cts-1``, which used a copy of the place-4 database.

Runs whose names end in ``-f`` and a number are of the final revision
(second-peak reporting, ``eco/tsa_final.patch``). They run in the base's
outline, pins and grid, with the wire capacitance of the sign-off corners in
every estimate (``eco/flow/rc.tcl``), so their figures before extraction
read more pessimistic than the base's at the same stage.

The table gives one row for each run that decided something.

==========  ==========  ========  =========  =========  ==========  =======  ==============  ==============================================
Run         Stage       WNS (ns)  TNS (ns)   Hold (ns)  Overflow    DRC      Area (um²)      Note
==========  ==========  ========  =========  =========  ==========  =======  ==============  ==============================================
place-1     placement   -6.898    -3188.099  +0.058     not routed  not run  not recorded    repair_design alone, slow fanout trees
place-2     placement   -0.246    -1.091     -0.156     not routed  not run  not recorded    setup repair leaves a chain of 28 buffers
place-3     placement   -0.009    -0.011     -0.005     not routed  not run  not recorded    chains removed, SRAMs placed by odb
place-4     placement   +0.067    0.000      -0.282     not routed  not run  1,086,572       timing-driven global placement, adopted
cts-1       tree        -0.062    --         -0.111     not routed  not run  not recorded    trial trees, buffer distance 200 um adopted
place-5     placement   -0.003    -0.003     -0.466     not routed  not run  952,043         width 11, shared ties, adopted
route-1     tree        -0.024    -0.032     +0.054     not routed  not run  1,040,905       scan_en on one net, stopped at global route
route-2     GDS         +0.040    0.000      +0.009     0           0        1,056,150       first GDS, one antenna net left
signoff-1   sign-off    -0.287    -0.362     -0.055     0           stopped  1,056,150       route-2 judged by signoff run, extracted
route-3     GDS         +0.182    0.000      +0.006     0           0        1,058,635       hold margin 0.10, tap names apart, no antenna
signoff-2   sign-off    -0.011    -0.011     +0.001     0           1        1,058,635       route-3 judged by signoff run, extracted
route-4     GDS         +0.180    0.000      +0.031     0           0        1,062,228       frozen RTL; outline 51.98% became the freeze
signoff-3   sign-off    -0.010    -0.010     +0.030     0           0        1,062,228       first complete run, on route-4
place-6     placement   +0.014    0.000      -0.505     not routed  not run  949,897         frozen outline, capture flops at the pins
route-5     GDS         +0.364    0.000      +0.008     0           0        1,061,050       capture flops at pins, setup margin 0.2 ns
route-6     GDS         +0.367    0.000      +0.062     0           0        1,062,299       scan_out buffers, SRAM input hold cells
route-7     GDS         +0.352    0.000      +0.063     0           0        1,063,061       a buffer per SRAM on shared input nets
signoff-4   sign-off    +0.190    0.000      +0.061     0           0        1,063,061       complete run on route-7: SIGNOFF PASS
signoff-5   sign-off    +0.190    0.000      +0.061     0           0        1,063,061       route-7 again with the updated limits: PASS
place-f1    placement   +0.050    0.000      -0.487     0 (trial)   not run  1,000,426       final revision, 54.33% in the frozen outline
route-f1    GDS         -0.051    -0.130     +0.023     0           0        1,117,021       sign-off extraction; exclusion test path fails
route-f2    GDS         +0.131    0.000      +0.024     0           0        1,116,469       setup margin 0.15 ns after the tree
signoff-f1  sign-off    +0.131    0.000      +0.024     0           stopped  1,116,469       route-f2: rtl check fails on a constant bit
signoff-f2  sign-off    +0.131    0.000      +0.024     0           0        1,116,486       complete run on route-f2: SIGNOFF PASS
release-1   sign-off    +0.190    0.000      +0.061     0           0        1,063,061       base from a clean checkout, --release: PASS
release-1   sign-off    +0.131    0.000      +0.024     0           0        1,116,486       final in the same run, --release: PASS
release-2   sign-off    +0.190    0.000      +0.061     0           0        1,063,061       release-1 again at 4c95d58: PASS, same DEF
release-2   sign-off    +0.131    0.000      +0.024     0           0        1,116,486       final in the same run, --release: PASS
fast-1      reading     -0.592    -9.674     not run    not routed  not run  949,897         base placement at 6.666 ns, 57 failing
fast-1      reading     -0.416    -10.664    not run    ·           not run  1,063,061       route-7's database at 6.666 ns, 84 failing
repro-1     stages      ·         ·          ·          ·           ·        ·               base diverges at the stitch stage's mirroring
release-3   sign-off    +0.198    0.000      +0.060     0           0        1,063,061       release 1.1, base: PASS, 3 flops mirrored
release-3   sign-off    +0.131    0.000      +0.024     0           0        1,116,486       final in the same run: PASS, same DEF
fast-2      bench       ·         ·          ·          ·           ·        ·               speed grade RTL: 11 of 11 runs at 6.666 ns
fast-3      placement   +0.068    0.000      -0.201     not routed  not run  962,093         speed grade placed at 6.666 ns, 0 failing
fast-4      tree        +0.212    0.000      +0.095     not routed  not run  1,066,827       speed grade tree at 6.666 ns, margin kept
fast-4      GDS         +0.213    0.000      +0.037     0           0        1,075,500       sign-off extraction, repair of one load
fast-4      sign-off    +0.213    0.000      +0.037     0           0        1,075,544       30 passed, FAIL on record alone (no csv row)
fast-4      sign-off    +0.213    0.000      +0.037     0           0        1,075,544       third run with the rows: SIGNOFF PASS
release-4   sign-off    +0.190    0.000      +0.061     0           0        1,063,061       release 1.2, base: PASS, release 1.0's DEF
release-4   sign-off    +0.131    0.000      +0.024     0           0        1,116,486       final in the same run: PASS, release 1.1's DEF
release-4   sign-off    +0.222    0.000      +0.037     0           0        1,075,549       speed grade in the same run: PASS at 6.666 ns
repro-2     stages      ·         ·          ·          ·           ·        ·               base's stitch stage: either outcome, same input
repro-3     stages      ·         ·          ·          ·           ·        ·               mirroring in a fresh session: one outcome
metal-1     fix         +0.125    0.000      +0.040     0           0        1,130,718       metal fix on 30 spares, only metal masks differ
dev-6       sign-off    +0.190    0.000      +0.061     0           0        1,063,061       base: PASS, release-4's stage hashes
dev-6       sign-off    +0.193    0.000      +0.040     0           0        1,130,718       final with spares: record alone failed
dev-6       sign-off    +0.222    0.000      +0.037     0           0        1,075,549       speed grade: PASS, release-4's stage hashes
dev-6       sign-off    +0.125    0.000      +0.040     0           0        1,130,718       metal fix: record alone failed (no rows)
release-5   sign-off    +0.190    0.000      +0.061     0           0        1,063,061       release 1.3, base: PASS, dev-6's stage hashes
release-5   sign-off    +0.193    0.000      +0.040     0           0        1,130,718       final with spares: PASS, dev-6's hashes
release-5   sign-off    +0.222    0.000      +0.037     0           0        1,075,549       speed grade: PASS, dev-6's hashes
release-5   sign-off    +0.125    0.000      +0.040     0           0        1,130,718       metal fix: PASS, frozen 5 of 5
lp-1        sign-off    +0.042    0.000      +0.034     0           0        1,085,621       low-power grade, 84.73 mW: FAIL fanout, record
lp-2        GDS         +0.190    0.000      -0.021     0           0        1,081,005       bank gates on the root clock, tree as base's
lp-2        sign-off    +0.053    0.000      +0.034     0           0        1,081,119       after repair stage, 82.95 mW: SIGNOFF PASS
levels-1    stages      ·         ·          ·          ·           ·        ·               LEVEL in the base scripts: dev-6's hashes
release-6   sign-off    +0.190    0.000      +0.061     0           0        1,063,061       release 1.4, base: PASS, dev-6's stage hashes
release-6   sign-off    +0.193    0.000      +0.040     0           0        1,130,718       final with spares: PASS, dev-6's hashes
release-6   sign-off    +0.222    0.000      +0.037     0           0        1,075,549       speed grade: PASS, dev-6's hashes
release-6   sign-off    +0.125    0.000      +0.040     0           0        1,130,718       metal fix: PASS, frozen 5 of 5
release-6   sign-off    +0.053    0.000      +0.034     0           0        1,081,119       low-power grade, 82.95 mW: PASS, lp-2's hashes
dev-7       repair      -0.234    -0.234     +0.006     0           0        1,082,248       low-power grade, 28 rebuffers in series, stopped
dev-7       repair      +0.130    0.000      +0.033     0           0        not recorded    speed grade, SRAM pin slew fixed by sizing
dev-7       repair      +0.079    0.000      +0.030     0           0        not recorded    low-power grade, route repair without buffers
dev-7       repair      +0.014    0.000      +0.058     0           0        1,129,085       final, three repair rounds, one buffer removed
dev-7       sign-off    +0.045    0.000      +0.051     0           0        1,065,632       base: PASS, third build
dev-7       sign-off    +0.014    0.000      +0.058     0           0        1,129,085       final with spares: PASS, fourth build
dev-7       sign-off    +0.161    0.000      +0.030     0           0        1,074,792       speed grade: PASS, third build
dev-7       sign-off    +0.012    0.000      +0.058     0           0        1,129,085       metal fix: PASS, 30 spares, 2 spare diodes
dev-7       sign-off    +0.079    0.000      +0.030     0           0        1,080,524       low-power grade, 83.62 mW: PASS
release-7   sign-off    +0.045    0.000      +0.051     0           0        1,065,632       release 1.5, base: PASS, dev-7's stage hashes
release-7   sign-off    +0.014    0.000      +0.058     0           0        1,129,085       final with spares: PASS, dev-7's hashes
release-7   sign-off    +0.161    0.000      +0.030     0           0        1,074,792       speed grade: PASS, dev-7's hashes
release-7   sign-off    +0.012    0.000      +0.058     0           0        1,129,085       metal fix: PASS, frozen 5 of 5
release-7   sign-off    +0.079    0.000      +0.030     0           0        1,080,524       low-power grade, 83.62 mW: PASS
sweep-1     model       ·         ·          ·          ·           ·        ·               coarse error and settle steps at any tone phase
==========  ==========  ========  =========  =========  ==========  =======  ==============  ==============================================

The figures of the final revision's route rows come from its repair stage,
which extracts as the sign-off command does. The records ``place-1.rst`` to
``place-5.rst``, ``cts-1.rst`` and ``route-1.rst`` onwards beside this file
give each run's cause, fix and figures; place-6 is described in
``route-5.rst``, whose placement it is. ``signoff-1.rst`` onwards give the
sign-off command's figures for route-2, route-3, route-4 and route-7, which
are worse than the flow's own: its parasitics are extracted afresh, and its
first attempt also uncovered nets whose names clashed with cells. The DRC
column of a sign-off row is the kit's deck (the DRC run of signoff-1 was
stopped unfinished to free the cores for signoff-2, and signoff-f1 was
stopped before its DRC ended); that of a flow row is the router's own count.
The final revision's records are ``place-f1.rst``, ``route-f1.rst``,
``route-f2.rst``, ``signoff-f1.rst`` and ``signoff-f2.rst``. The release
run ``release-1.rst`` rebuilt both revisions from a clean checkout with
``make signoff`` and gave the same databases as route-7 and route-f2.
Run ``release-2.rst`` repeated it on the scripts of the release and gave
the same databases and figures again. Run ``fast-1.rst`` timed the placed
and routed databases of the base, unchanged, at the 6.666 ns period of the
150 MHz speed grade, ``fast-2.rst`` ran the locked bench on the speed
grade's RTL patch, and ``fast-3.rst`` placed the patched copy with its own
constraints in the base's outline, and ``fast-4.rst`` took it through the
back end and the sign-off run. Run ``repro-1.rst`` found the first
stage at which a rebuild of the base can diverge, and ``release-3.rst`` is
release 1.1, built and signed off from a clean checkout with its stage
hashes. ``release-4.rst`` is release 1.2, the three levels built and signed
off from a clean checkout, and ``repro-2.rst`` repeated the base's stitch
stage on one database and found either of its two outcomes from run to
run. ``repro-3.rst`` moved every mirroring step into a fresh session and
repeated the stages with one result, equal to release-4's. ``metal-1.rst``
made the metal fix ``tsa_final_m1`` on the spare cells of the final
revision, and ``dev-6.rst`` is the development build of the four levels
whose stage hashes release 1.3 must repeat. ``release-5.rst`` is release
1.3, the four levels built and signed off from a clean checkout with those
stage hashes at every level. ``lp-1.rst`` and ``lp-2.rst`` built the
low-power grade ``tsa_lp``, first with its bank gates behind the stage
gates and then on the root clock, and lp-2's stage hashes are the record
of the grade. ``levels-1.rst`` gave the base scripts a level setting
(``LEVEL``) in place of the wrappers of the final revision and the speed
grade, and rebuilt the four levels to dev-6's stage hashes. ``release-6.rst``
is release 1.4, the five levels built and signed off from a clean
checkout with the stage hashes of dev-6 and lp-2 at every level.
``dev-7.rst`` lays the five levels out again after the sample FIFO's write
enable lost its reset, found rebuffer chains of the route stage and a slew
that the repair stage left, and gave the repair stage its rounds on its own
extraction; the five levels were signed off on its databases.
``release-7.rst`` is release 1.5, the five levels rebuilt from a clean
checkout to dev-7's stage hashes and signed off, with the models that keep
the ports held by case analysis out of their sweeps.
``sweep-1.rst`` sweeps steady full-scale tones through the reference model
for the bounds of the coarse error and the settle tolerances in the
specification.

``signoff.csv`` beside this file is written by ``signoff run
signoff/NAME.toml --record`` and is committed as those runs wrote it: the
rows of every level by such runs of the figures' checks on dev-7's
databases.
