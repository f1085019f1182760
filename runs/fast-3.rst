..
   ==========================================================================
   fast-3.rst : speed grade flow through placement
   ==========================================================================

==================================================
Run fast-3: Speed Grade Flow Through Placement
==================================================

1. Result
=========

The 150 MHz speed grade was built from the base RTL with
``eco/tsa_fast.patch`` through synthesis, scan replacement, floorplan, grid
and placement in the base's frozen outline, with ``clk_core`` at 6.666 ns.
The placed database has no failing setup endpoint at the slow corner with
the placement estimate and ideal clocks. The fixes of all four groups of
fast-1 hold at placement, the running-maximum compare keeps more than its
1.5 ns reserve, and the utilization is 52.88% against the limit of 56%.
The headline figures are compared below with fast-1's placed reading of
the base at the same period.

=====================================  ================  ================
Figure                                 fast-1, placed    fast-3, placed
=====================================  ================  ================
WNS (ns)                               -0.592            +0.068
TNS (ns)                               -9.674            0.000
failing endpoints                      57                0
timed endpoints                        10,031            10,286
endpoints under +0.5 ns                528               17
compare slack (ns)                     +2.178            +1.721
hold WNS, ideal clocks (ns)            -0.505            -0.201
cells after placement                  48,987            48,765
cell area after placement (um²)        949,896.5         962,092.9
utilization, specification 9.1         51.98%            52.88%
=====================================  ================  ================

The demodulator products are the tightest group (+0.068 ns), as the plan
expected, and the NCO's new ROM read register is the next (+0.539 ns).
Section 4 gives the paths of both.

2. Flow
=======

The speed grade has Makefile targets of its own, modelled on the final
revision's, which build under ``build/tsa_fast``. They are listed below.

==================  ==========================================================
Target              Work
==================  ==========================================================
``fast-eco``        copy of ``rtl/`` and ``tb/``, ``eco/tsa_fast.patch``
                    applied with ``-F0``, ``design.json`` written by
                    ``eco/design_fast.py``
``fast-synth``      ``flow/synth.tcl`` under ``fast/flow/stage.tcl``
``fast-place``      base scan, floorplan and grid scripts, then
                    ``flow/place.tcl`` under ``fast/flow/stage.tcl``
``fast-ci-flow``    both modes' constraint checks, floorplan check,
                    ``fast/read_timing.tcl``, grouping, early sign-off run
``fast-formal``     ``tests/check_formatter_skid.sh`` on the patched copy
==================  ==========================================================

The patch step stops when the patch names a file outside ``rtl/``, when it
applies with an offset or fuzz, and when the bench of the copy differs from
``tb/tsa_tb.sv``. Two bad patches were tried into a scratch folder with
``FAST`` and ``FAST_PATCH`` set on the command line. A copy with the final
revision's bench hunk appended stopped on ``+++ b/tb/tsa_tb.sv``, and a copy
with its first hunk moved three lines stopped on ``Hunk #1 succeeded at 27
(offset -3 lines)``.

``fast/flow/stage.tcl`` runs a base script unchanged. After each read of
``flow/config.tcl`` or ``flow/config_backend.tcl`` it reads
``fast/flow/settings.tcl``, and it replaces ``read_sdc`` so that each base
constraint file is read from the speed grade's copy. A constraint file
named ``constraints/tsa_*`` without a copy stops the run, which was seen
once with a probe script reading ``constraints/tsa_other.sdc``. The
settings set the synthesis target to 6,666 ps and give the floorplan check
a ceiling of 56% with no floor. The constraint copies are listed below.
Every timing exception keeps the base's reason.

==================================  ==============================================
File                                Change from the base file
==================================  ==============================================
``tsa_fast_func.sdc``               ``clk_core`` 6.666 ns, five crossings and
                                    two reset inputs bounded at 6.666 ns
``tsa_fast_func_scan.sdc``          chains 0 to 7 at 1.6 ns, chain 8 at 3.1 ns
``tsa_fast_shift.sdc``              five crossings bounded at 6.666 ns
==================================  ==============================================

``eco/design_fast.py`` now also names ``tsa_fast_func.sdc`` as the flow's
constraints in the patched ``design.json``. No base or final revision file
was changed. The Makefile change only adds the speed grade's section.

3. Run
======

The run used OpenROAD 26Q2 and Yosys 0.69 at commit 07c51b5, with the flow's
eight threads, from a work tree whose ``build`` is a folder of its own::

    export PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow
    make fast-place
    make fast-ci-flow
    make fast-formal
    signoff validate signoff/tsa_fast.toml
    signoff run signoff/tsa_fast.toml --only lock,design --out build/signoff/tsa_fast.quick
    signoff run signoff/tsa_fast.toml --early build/tsa_fast/5_place.odb --out build/signoff/tsa_fast.early

Synthesis took under a minute and placement two minutes. The patch log
holds six ``patching file`` lines and no offset or fuzz. The results of the
checks are given below.

==========================================  ==========================================
Check                                       Result
==========================================  ==========================================
``signoff validate``                        valid, no check run
``--only lock,design``                      lock 3 of 3, design 14 of 14
``flow/check.tcl``, functional mode         constraints, macros and supplies clean
``flow/check.tcl``, shift mode              constraints, macros and supplies clean
``tests/check_floorplan.tcl``               26 passed, 0 failed
``fast-formal``                             order proved, ``port_head`` fails
                                            ``order_held`` at step 5
``--early`` on ``5_place.odb``              lock 3 of 3, exceptions 3 of 3,
                                            constrained 19 of 19, sdc 21 of 21
==========================================  ==========================================

The verdict line of the early run was::

    SIGNOFF PARTIAL tsa_fast (not signed off): 4 passed; not applicable: placement; not run: design, bench, ...

Synthesis gave 44,822 logic cells and 821,653.9 um², the figures of fast-2
at 7,272 ps. The flow maps with ``abc_area.script``, which has no delay
target in it, so the target of 6,666 ps does not change the netlist. A
synthesis of the same copy at 7,272 ps into a scratch folder gave the same
``1_synth.v`` (SHA-256 5d8abcfafdf2f2a7...). A second ``make fast-place``
rebuilt nothing. Scan
replacement removed 2,561 buffers, added 1,242 shared tie cells and left
941,416.0 um² with 9,593 scan flops. The floorplan check reports::

    PASS  utilization                  52.88% (plan 56%); cells and SRAMs over the core as signoff counts: 60.61%

Placement met setup after one round of repair. Before it, one endpoint
failed (``u_fine/u_demod/real_low_sine[18]``, -0.165 ns), and two gates
sized up brought it to +0.044 ns, and +0.068 ns after mirroring.

``fast/read_timing.tcl`` read the placed database at 6.666 ns. Its run-time
copy of the base constraints equals ``tsa_fast_func.sdc`` below the banner,
and ``fast/group_endpoints.py`` found no failing endpoint. The per-group
figures of section 4 came from a scratch session on the same database and
constraints, which was also run on the base's ``5_place.odb`` of fast-1
and gave its figures again.

4. Groups of fast-1
===================

The worst slack into the registers of each group of fast-1 is given below,
before and after the patch, at 6.666 ns with the placement estimate. In the
base the pair sum registers (``real_low`` to ``imag_high``) are the first
stage and take the products directly.

===============================================  ==============  ==============
Registers                                        fast-1 (ns)     fast-3 (ns)
===============================================  ==============  ==============
demodulator products (``*_cosine``, ``*_sine``)  ·               +0.068
demodulator pair sums (``real_low`` ...)         -0.555          +1.049
demodulator ``rotated_i``, ``rotated_q``         +0.896          +1.189
NCO ``sine``, ``cosine``                         +0.139          +1.130
NCO ``phase``                                    +0.371          +1.421
NCO ROM read register ``direct``                 ·               +0.539
CORDIC ``x``, ``y``, ``z``                       -0.592          +0.753
CORDIC shift cycle (``x_shifted`` ...)           ·               +2.587
formatter ``entry``                              -0.090          +0.383
formatter port flops from ``m_axis_tready``      ·               +0.757
formatter ``skid_data``                          ·               +2.581
===============================================  ==============  ==============

**Demodulator.** The fix gained 0.62 ns against the plan's estimate of
about 0.9 ns. The worst path now starts at ``u_window_store/fine_data[2]``,
whose fan-out buffers take 0.786 ns before the first gate, and then runs
through 24 cells of one product's tree and its final adder. Six ``xor2``
and ``xnor2`` stages take 1.526 ns and the carry the remaining 3.2 ns. The
fix meets placement with the least margin of the four. The duplicated
launch registers of the plan's open points would shorten the fan-out
buffers at the start of this path.

.. code-block:: text

   Startpoint: u_window_store/fine_data[2]$_DFF_P_
   Endpoint: u_fine/u_demod/real_low_sine[18]$_DFF_P_
        4    0.377    0.377 ^ u_window_store/fine_data[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        8    0.283    1.163 ^ place7817/X (sg13g2_buf_1)
        2    0.224    2.866 ^ _53414_/Y (sg13g2_xnor2_1)
        1    0.171    6.024 ^ _53715_/Y (sg13g2_xnor2_1)
                      6.025   data arrival time
                      6.092   data required time
                      0.068   slack (MET)

**NCO.** The preload took the select off the table address, and
``sine``, ``cosine`` and ``phase`` gained about 1 ns. Synthesis, however,
moved the table's address register into a ROM read register
(``u_nco/direct``, fast-2), so the lookup now follows the D logic of
``phase`` in the same cycle. The worst path runs from the increment
(``u_fine/frequency[0]``) through the 16-bit addition ``phase +
increment`` (0.610 to 3.999 ns), two ``buf_1`` fan-out stages (to
4.606 ns) and the lookup into ``direct[7]``.
It passes by 0.539 ns. The base NCO group lost 0.551 ns between placement
and routing (+0.139 to -0.412 ns, fast-1), so this margin may not survive
routing. Keeping the address register out of the ROM would restore the
plan's path, and that needs a change to the RTL or to synthesis.

.. code-block:: text

   Startpoint: u_fine/frequency[0]$_DFFE_PP_
   Endpoint: u_fine/u_nco/direct[7]$_DFF_P_
        8    0.610    0.610 ^ u_fine/frequency[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        5    0.326    3.999 v _58432_/Y (sg13g2_nand2_1)
        8    0.330    4.329 v place5929/X (sg13g2_buf_1)
        7    0.276    4.606 v place5928/X (sg13g2_buf_1)
        1    0.135    5.556 ^ _58492_/Y (sg13g2_a21oi_1)
                      0.539   slack (MET)

**CORDIC.** The add cycle's worst path starts at ``y_shifted[0]`` and
passes by 0.753 ns, and the shift cycle has 2.587 ns to spare.

**Formatter.** ``m_axis_tready`` now reaches exactly 66 endpoints:
``port_data`` (64 bits), ``port_valid`` and ``skid_valid``. Its worst path
takes 1.734 ns from the pin to ``port_data[59]`` through one ``nor2``,
three ``buf_1`` stages of fanout 8 and the enable multiplexer, and passes
by 0.757 ns, less than the plan's estimate of about 1.3 ns. The FIFO
entries' worst path is now a reply from ``u_sample_fifo/read_data`` across
the die (+0.383 ns). The base's placement gives that path +0.386 ns at the
same period, so the patch did not change it.

**Compare.** The running-maximum compare keeps +1.721 ns. Its path in
``reports/place_compare.rpt`` ends in a chain of four ``buf_1`` cells of
fanout 8 on the update select (1.141 ns), so it reads 0.457 ns below the
base's +2.178 ns although ``u_peak`` is not patched.

5. Ports
========

The worst slack of each group of stream ports is given below, with ideal
clocks and the placement estimate.

==========================================  ==============  ==============
Ports                                       fast-1 (ns)     fast-3 (ns)
==========================================  ==============  ==============
``m_axis_tdata[*]``                         +2.021          +1.984
``m_axis_tvalid``                           +1.985          +1.740
``m_axis_tready`` (into ``u_formatter``)    -0.090          +0.757
``s_axis_tdata[*]``, ``tuser``, ``tvalid``  +6.195          +6.183
``s_axis_tready``                           +6.312          +6.266
==========================================  ==============  ==============

``m_axis_tvalid`` loses 0.245 ns because ``port_valid`` also drives the
record count and the pop, five loads in all, and its output buffer is a
``buf_1``. The 66 port flops are placed between x = 1718.9 and 1770.7 um,
32 to 84 um from the east edge, and between y = 476.3 and 907.2 um, inside
the span of the ``m_axis`` pins (160.9 to 1041.2 um).

The worst slack of the other kinds of path, as ``fast/read_timing.tcl``
sorts them, is given below. None of them is near zero.

=====================  ==============  ==============
Kind of path           fast-1 (ns)     fast-3 (ns)
=====================  ==============  ==============
SRAM read              +0.710          +0.710
SRAM input             +2.288          +2.155
clock gate enable      +3.462          +4.588
reset release          +2.674          +2.951
crossing               +4.508          +4.470
=====================  ==============  ==============

6. Not Checked
==============

The following was not run or not judged:

- clock tree, routing, extraction and the sign-off run of the speed grade,
  so the NCO margin of section 4 and the port flop clocks are open
- hold, setup at the typical and fast corners and the shift mode's timing
- ``[frozen]``, which only the whole sign-off run judges, against the
  base's ``6_final.odb``
- the bench through the Makefile (fast-2 ran it on the same patch), the
  four-state check and the equivalence of the ROM read register
- a rebuild of the base and final revisions, whose files are unchanged
