..
   ==========================================================================
   fast-4.rst : speed grade back end and sign-off run
   ==========================================================================

=============================================
Run fast-4: Speed Grade Back End and Sign-off
=============================================

1. Result
=========

The 150 MHz speed grade was taken from the placed database of fast-3
through scan stitching, the clock trees, global and detailed routing,
fill, the repair stage on the sign-off extraction and the GDS, with
``clk_core`` at 6.666 ns throughout. No flow script, constraint file or
setting was changed for it, and no path failed at any stage after
repair. The first sign-off run failed its RTL equivalence check on the
NCO's ROM read register, which synthesis had moved. With that register
listed as retimed, the second run passed every check but ``record``,
which found no row for ``tsa_fast`` in ``runs/signoff.csv``. Its verdict
line was::

   SIGNOFF FAIL tsa_fast (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The headline figures of each stage are compared below with fast-3. Setup
is at the slow corner and hold at the fast corner.

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      fast-3,     tree        global      routed,     sign-off
                            placed                  route       repaired
==========================  ==========  ==========  ==========  ==========  ==========
WNS (ns)                    +0.068      +0.212      -0.119      +0.213      +0.213
TNS (ns)                    0.000       0.000       -0.921      0.000       0.000
hold WNS (ns)               -0.201      +0.095      +0.087      +0.037      +0.037
parasitics                  estimate,   estimate    global      sign-off    sign-off
                            ideal                   route       extraction  command
overflow                    ·           ·           0           ·           ·
DRC violations              ·           ·           ·           0           0
cells                       48,765      53,026      ·           54,338      54,345
cell area (um²)             962,092.9   1,066,827   ·           1,075,500   1,075,544
==========================  ==========  ==========  ==========  ==========  ==========

The tree column is the hold stage's output with propagated clocks and the
placement estimate. The global-route figures are those of the route
stage after its repair, with the router's wires. The routed column is the
repair stage's reading on the extraction that sign-off uses (nominal
rules, wire capacitance x 1.12 at the slow corner and x 0.88 at the fast
corner), and its DRC figure is the router's. Its cell figures are those
of finish, before the repair stage added three buffers and four diodes.

2. Flow
=======

The speed grade's back end has Makefile targets of its own, modelled on
the final revision's. Each runs the base stage script unchanged under
``fast/flow/stage.tcl``, so the stage reads the grade's settings after the
base's and the grade's constraint copies in place of the base files. They
are listed below.

==================  =========================================================
Target              Work
==================  =========================================================
``fast-stitch``     ``flow/stitch.tcl``, scan chains stitched by location
``fast-cts``        ``flow/cts.tcl`` and ``flow/hold.tcl``, clock trees,
                    SRAM taps, setup and hold repair, shift-mode hold repair
``fast-route``      ``flow/route.tcl``, global route, repair, antennas and
                    detailed route
``fast-finish``     ``flow/finish.tcl``, fill, grid and antenna checks,
                    ``6_final.odb``
``fast-repair``     ``eco/flow/repair.tcl`` on the sign-off extraction,
                    ``6_1_eco.odb``
``fast-gds``        ``flow/gds.py`` on the repaired database
``fast-picture``    ``flow/picture.py``, ``runs/layout_fast.png``
==================  =========================================================

The repair stage reads ``eco/flow/settings.tcl`` by itself, so the target
names ``fast/flow/settings.tcl`` in ``ECO_SETTINGS`` and the grade's own
settings are read last. The eco margins of the final revision (setup
0.05 ns, hold 0.03 ns, 3% of each electrical limit) therefore apply. The
stage ends in ``6_1_eco.odb`` whether it repairs or not, and
``signoff/tsa_fast.toml`` now names that database and its GDS, as
``signoff/tsa_final.toml`` does. The targets of the base and the final
revision were not changed.

3. Run
======

The run used OpenROAD 26Q2 at commit 8a4cf87 with the flow's eight
threads, from a work tree whose ``build`` is a folder of its own. The
placed database of fast-3 was copied into it, and ``make fast-place``
then rebuilt nothing, since every stage digest agreed. The base's
``6_final.odb`` of release-3 was copied to ``build/tsa`` for
``[frozen]``. The commands were::

   export PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow
   make fast-cts
   make fast-route
   make fast-gds fast-picture
   signoff run signoff/tsa_fast.toml -j 6 --out build/signoff/tsa_fast
   signoff run signoff/tsa_fast.toml -j 6 --out build/signoff/tsa_fast
   signoff run signoff/tsa_fast.toml --only bench,size,placement,routing,power,slack,constrained,exceptions,clocks,sdc \
       --record -j 6 --out build/signoff/tsa_fast.record
   make check-grid GRID_BASE=build/tsa/6_final.odb GRID_FINAL=build/tsa_fast/6_1_eco.odb

The stage times are given below.

==============================================  ==========
Stage                                           Time
==============================================  ==========
stitch, tree and shift-mode hold                2 min 55 s
global route, repair and detailed route         22 min 43 s
finish, repair stage, GDS and picture           12 min 38 s
first sign-off run, stopped in DRC              16 min 43 s
second sign-off run                             27 min 58 s
==============================================  ==========

The route stage was started once the tree met setup with its margin, and
its log was read at the end of global route, before detailed routing had
gone far. Global route left no overflow and the estimate read better than
the base's at the same point (section 4.2), so detailed routing was let
run on.

4. Stages
=========

4.1 Clock tree
--------------

Setup read -0.358 ns (TNS -1.507 ns) once the tree was built, and repair
brought it to +0.206 ns, just above the flow's margin of 0.2 ns. The SRAM
inputs took 87 delay cells in three rounds to reach their hold margin of
0.2 ns. The shift mode's hold repair left +0.100 ns. The figures are
compared below with the base's tree stage of release-3 at 7.272 ns.

==============================  ==============  ==============
Figure                          base, 7.272 ns  fast-4, 6.666 ns
==============================  ==============  ==============
setup WNS (ns)                  +0.210          +0.212
hold WNS, fast corner (ns)      +0.084          +0.095
hold WNS, slow corner (ns)      +0.269          +0.250
SRAM read slack (ns)            +1.590          +0.967
shift-mode setup WNS (ns)       +5.032          +4.402
shift-mode hold WNS (ns)        +0.100          +0.100
cells                           53,098          53,026
cell area (um²)                 1,052,032.7     1,066,827.3
==============================  ==============  ==============

4.2 Global route
----------------

Global route found no overflow after its extra iterations. The use of
each layer is given below, beside the base's route stage.

==========  ==============  ==============
Layer       base            fast-4
==========  ==============  ==============
Metal2      51.78%          51.96%
Metal3      45.83%          47.31%
Metal4      11.79%          11.84%
Metal5      6.93%           7.13%
wire (um)   3,219,609       3,269,786
==========  ==============  ==============

The router's wires took setup to -0.505 ns (TNS -9.258 ns). Repair on
them brought it to -0.119 ns (TNS -0.921 ns), where the base read
-0.289 ns and the final revision -0.490 ns before both signed off. The
flow notes that this estimate reads some 0.6 ns worse than extraction,
and the routed reading below confirms it. The worst endpoint in the
estimate was a demodulator product (``imag_high_cosine[20]``,
-0.128 ns), and the NCO read register kept +0.013 ns.

4.3 Routing, fill and repair
----------------------------

Detailed routing ended with no violation after one antenna round on six
nets. The route stage added 26 buffers at SRAM inputs shared between
banks and 1,096 diodes at the SRAM edges. Finish reported +0.396 ns and
+0.037 ns on the platform's extraction, with no antenna net and the grid
checks clean.

The repair stage extracted with the sign-off rules and found setup at
+0.213 ns and hold at +0.037 ns, both above its margins. It repaired for
one reason, a load at 1.7% headroom against the margin of 3%. Its summary
reads::

   setup_before_ns                   0.213
   setup_after_ns                    0.213
   hold_before_ns                    0.037
   hold_after_ns                     0.037
   load_headroom_before_pct            1.7
   load_headroom_after_pct            69.1
   cells_added                           3
   diodes_added                          4
   nets_rerouted                         6
   router_violations                     0
   reason: load headroom 1.7%

Setup and hold did not move, because only three buffers were added and six
nets routed again.

4.4 Paths and ports
-------------------

The thin groups of fast-3 and the stream ports were read at each stage in
a scratch session with the grade's constraints, as listed below. The
global-route column routes ``5_4_grt.odb`` afresh, so it reads a few
picoseconds from the stage's own figure.

==========================================  ========  ========  ========  ========
Group (setup slack, ns)                     placed    tree      global    routed
==========================================  ========  ========  ========  ========
demodulator products                        +0.068    +0.212    -0.128    +0.221
NCO ROM read register ``u_nco/direct``      +0.539    +0.291    +0.013    +0.449
running-maximum compare                     +1.721    +1.557    +0.934    +1.421
SRAM read                                   +0.710    +0.967    +0.956    +0.978
SRAM input                                  +2.155    +1.750    +1.457    +1.429
``m_axis_tdata``, ``m_axis_tvalid``         +1.740    +1.716    +1.634    +1.628
``m_axis_tready`` (into ``u_formatter``)    +0.757    +0.504    +0.379    +0.672
``s_axis`` inputs                           +6.183    +5.708    +5.687    +5.746
``s_axis_tready``                           +6.266    +6.219    +6.205    +6.367
==========================================  ========  ========  ========  ========

The routed worst path (+0.213 ns) is in the transform's twiddle lookup
(``u_fft/u_stage[0].g_twiddle.u_twiddle/sine[1]``), and the demodulator's
worst is +0.221 ns at ``real_low_sine[18]``, the endpoint of fast-3.

The NCO read register lost 0.090 ns from placement to the routed
extraction, where the base's NCO group lost 0.551 ns (fast-1). The tree's
setup repair worked on it with the 0.2 ns margin and put a ``buf_4`` on
the increment's fan-out, and its routed path reads::

   Startpoint: u_fine/frequency[0]$_DFFE_PP_
   Endpoint: u_fine/u_nco/direct[1]$_DFF_P_
      0.396    2.284 ^ u_fine/frequency[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
      0.277    2.562 ^ fanout8589/X (sg13g2_buf_4)
      0.218    5.853 v _58432_/Y (sg13g2_nand2_2)
      0.316    6.337 ^ place5922/X (sg13g2_buf_1)
      0.295    7.359 v _58589_/Y (sg13g2_nand2_1)
               7.362   data arrival time
               0.449   slack (MET)

The worst hold at the fast corner is an SRAM enable
(``u_window_store/u_bank[1].u_sram/u_macro/A_MEN``, +0.037 ns), which the
SRAM hold repair of the tree stage held at 0.2 ns on the placement
estimate. The stream ports' hold is +0.074 ns or more.

4.5 Layout
----------

The picture below was drawn from the repaired GDS by ``make
fast-picture`` with ``flow/picture.py``, as the base's ``make picture``
draws its own. The six SRAM banks and the outline are the base's.

.. image:: layout_fast.png
   :width: 600

5. Sign-off
===========

5.1 First run
-------------

The first run (commit 8a4cf87) passed every check that it finished
except ``rtl``, which compares the final netlist with the RTL register by
register. It reported::

   FAIL  rtl          5 of 6 items passed, 670 s
         fail registers: 24 of 9694 registers' next states differ from the RTL:
           u_fine.u_nco.cosine[0], ... and 19 more
         note: 11 registers of the final netlist have no partner:
           u_fine.u_nco.direct[0], ... and 6 more

The 24 registers are the NCO's ``sine`` and ``cosine``, and the 11
without a partner are ``u_nco/direct``. Yosys maps the quarter-wave table
to a ROM and moves the register that addresses it, bits 13 to 8 of
``phase``, into the ROM's read port (fast-2). The netlist then registers
the lookup of the next phase, and ``sine`` and ``cosine`` take it from
``direct``. No register of the RTL matches ``direct``, so the next states
of ``sine`` and ``cosine`` cannot be proved one register at a time. The
bench and the gate-level simulation of the same run passed (15 of 15 and
22 of 22 items). The run was stopped while its DRC was still running,
since the configuration had to change.

5.2 Fix
-------

``signoff/tsa_fast.toml`` now lists ``u_fine.u_nco.phase[8]`` to
``phase[13]`` under ``[[retimed]]``, with the reason. The sign-off
command then rests what those bits feed on its 64 random runs of 20,000
cycles, and it fails if the runs do not move them. A run of the ``rtl``
check alone with the entry in a scratch copy of the configuration gave 7
of 7 items, among them::

   random    0 differences from the RTL in 64 random runs of 20000 cycles

The netlist and the layout were not changed. Keeping the address register
out of the ROM would need a change of the RTL or of synthesis and a new
layout, and it would put the lookup back behind the register, the path
that the plan estimated.

5.3 Second run
--------------

The second run (commit 8f9b804) passed 30 checks, ``rtl`` among them with
7 of 7 items, and failed ``record`` alone::

   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for tsa_fast: run once with --record, and commit it

The record compares the main figures with the committed rows of
``runs/signoff.csv``, and no run of the speed grade had been recorded.
No layout, timing or deck check failed. The sign-off
figures of the run are listed below beside the base's release-3 at
7.272 ns.

=================================  ==============  ==============
Figure                             base, 7.272 ns  fast-4, 6.666 ns
=================================  ==============  ==============
setup, functional, slow (ns)       +0.198          +0.213
setup, functional, typical (ns)    +1.688          +1.558
setup, functional, fast (ns)       +2.330          +2.033
hold, functional, fast (ns)        +0.060          +0.037
hold, functional, typical (ns)     +0.116          +0.079
hold, shift, fast (ns)             +0.060          +0.037
setup, shift, slow (ns)            +4.914          +4.312
DRC violations (kit's deck)        0               0
IR drop                            0.29%           0.31%
power (mW)                         145.6           161.0
placed cells                       54,624          54,345
cell area (um²)                    1,063,061       1,075,544
wire length (um)                   2,211,186       2,254,202
=================================  ==============  ==============

The power of 161.0 mW is 2.2 mW over the plan's scaled estimate of
158.8 mW, and the drop stays far under its limit of 3%. ``[frozen]``
passed 4 of 4 items against the base's ``6_final.odb``, and LVS 10 of 10.

A run of the record's checks with ``--record`` (``bench``, ``size``,
``placement``, ``routing``, ``power``, ``slack``, ``constrained``,
``exceptions``, ``clocks`` and ``sdc``) then wrote the grade's rows into
``runs/signoff.csv``, which is committed as that run wrote it. It passed
its 10 checks, took 3 min 37 s and wrote the 14 figures of the base's
rows, among them ``setup_slack_ns`` 0.213195 and ``hold_slack_ns``
0.036936. No full run has been made with these rows, so the verdict
above stands as the speed grade's present state.

The supply wiring was compared with the base's final database by
``make check-grid``, which gave 21 passed, 0 failed, and its moved-strap
case failed as it must.

5.4 Third run
-------------

A third full run, with the grade's rows committed, ran from 19:44 to
20:09 with ``-j 8`` from the same work tree and build, without the release
bars, and ended with::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tsa_fast: 31 passed; not applicable: rebuilt, levels, faults

Its mutant check passed 2 of 2 items with survivors 90 (the formatter's
admission, ``admit_room`` for one entry stuck at 1) and 101 (``u_peak``
``product_valid`` stuck at 1), which have no better test yet. Its RTL
comparison rests 198 of 29,876 compare points on random cycles.

6. Not Checked
==============

The following was not run or not judged:

- the release bars: the third run was made without ``--release``, and
  not from a clean checkout, so the speed grade is not released
- ``fast/read_timing.tcl`` in its routed case, which rewrites the base
  constraints at run time and adds the base's scan budgets of 1.8 ns, so
  the per-group figures above come from a scratch session on the grade's
  own constraints
- the clock arrivals of the port flops against the port reference, which
  the plan's tree-stage row names (the ``m_axis`` outputs and
  ``m_axis_tready`` pass with at least +0.672 ns)
- a rebuild of the speed grade from ``fast-eco``, since fast-3's placed
  database was taken over with equal digests
- the hand-off views, the stage hashes and the project's own checks of
  ``make signoff`` (scan, X-propagation, floorplan) on the speed grade
- a rebuild of the base and final revisions, whose files and targets are
  unchanged
