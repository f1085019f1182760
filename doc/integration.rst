..
   ==========================================================================
   integration.rst : notes for placing Waikato-TSA in the chip
   ==========================================================================

=================================
Waikato-TSA Integration Notes
=================================

1. Macro and Views
==================

Waikato-TSA is delivered as one hard macro, ``tsa``, in IHP SG13G2. Its die
measures 1803.06 x 1202.04 um with the origin at the south-west corner, and
it uses Metal1 to Metal5 for signals and TopMetal1 for its supply pins.
TopMetal2 is left to the chip.

The block exists in two revisions with the same outline, pins and power
grid (section 7). ``make views`` writes the views of one revision from its
routed database into the folder ``views`` of the run, named after the
revision (``NAME`` below is ``tsa`` or ``tsa_final``). The macro, cell and
module inside every view are named ``tsa`` in both revisions.

=========================  ==============================================================
File                       Content
=========================  ==============================================================
``NAME.gds``               layout, a copy of the run's GDS, kit cells and SRAMs by
                           reference
``NAME.lef``               abstract for placement and routing (pins, obstructions)
``NAME.v``                 gate netlist without fill cells, no supply ports
``NAME_slow.lib``          timing model, slow_1p08V_125C (SRAM slow_1p08V_125C)
``NAME_typ.lib``           timing model, typ_1p20V_25C (SRAM typ_1p20V_25C)
``NAME_fast.lib``          timing model, fast_1p32V_m40C (SRAM fast_1p32V_m55C)
``NAME_slow.spef``         parasitics, max RC (capacitance x 1.12)
``NAME_fast.spef``         parasitics, min RC (capacitance x 0.88)
``NAME_typ.spef``          parasitics, nominal extraction
``NAME_func.sdc``          block constraints, functional mode
``NAME_shift.sdc``         block constraints, scan shift mode
=========================  ==============================================================

The parasitics come from one extraction with the kit's OpenRCX rules and
the cut resistances of the technology LEF, the same as the sign-off
command's. The slow and fast files differ from the nominal one only in their
``*C_UNIT`` line. On route-7 the nominal file equals the sign-off run's
(signoff-4) apart from its date.

Each Liberty model is written in an OpenROAD session with that corner alone,
from the block's functional constraints with no driving cell on
``clk_core`` and ``clk_ddc``. The run-time copies of those constraints stay
beside the views (``NAME_func_views.sdc``, ``NAME_shift_views.sdc``). The
two mode SDCs are written from them after extraction at the slow corner, so
their port budgets name the reference registers chosen there (section 4).

The project's view check (``tests/check_views.py``) reads the views back
against the database. On the route-7 views it passes every item, and a LEF
with one pin moved to the wrong edge or a Liberty without one hold arc fails
it.

2. Pins
=======

2.1 Signal pins
---------------

Every signal pin is a rectangle 0.2 um wide and 1.0 um deep at the die edge.
The table below summarizes the pins by edge from route-7. The exact
positions stand in ``NAME.lef`` and are the same in both revisions.

=======  =========  ===========================================  ===================
Edge     Layer      Pins                                         Span (um)
=======  =========  ===========================================  ===================
west     Metal3     ``s_axis_tdata[31:0]``, ``s_axis_tuser``,    y 167.6 to 1036.6
                    ``s_axis_tvalid``, ``s_axis_tready``,
                    ``clk_ddc`` (y 596.82), ``rst_ddc_n``
east     Metal3     ``m_axis_tdata[63:0]``, ``m_axis_tvalid``,   y 160.9 to 1041.2
                    ``m_axis_tready``
south    Metal4     ``scan_in[8:0]``, ``scan_en``,               x 917.8 to 1340.2
                    ``test_mode``, ``clk_core`` (x 1129.92),
                    ``rst_core_n``, ``scan_out[8:0]``
north    ·          none                                         ·
=======  =========  ===========================================  ===================

The south pins stand in the gap between the south row's SRAMs. The chip
must reach each pin on its own layer from outside the die, and it may route
over the block on TopMetal2 only.

2.2 Supply pins and the chip's straps
-------------------------------------

``VDD`` and ``VSS`` are the block's TopMetal1 stripes, 2.2 um wide, which run
south to north over the whole height at a pitch of 75.6 um (23 for VDD
from x = 66.76 um, 24 for VSS from x = 28.96 um, centres alternating). The
SRAM supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) are joined inside the block.

The chip is expected to join the stripes with TopMetal2 straps running west
to east across the block, VDD and VSS alternating every 150 um, with a via
array at every crossing. The block's static IR analysis fed each rail only
at these crossings, taken as ideal supplies:

=======  =========================  ==============================
Rail     Straps at y (um)           Feed points
=======  =========================  ==============================
VDD      90, 390, 690, 990          92 (4 straps x 23 stripes)
VSS      240, 540, 840, 1140        96 (4 straps x 24 stripes)
=======  =========================  ==============================

At the workload's 145.6 mW the drop inside the block was 0.29% of the
supply (3.5 mV) on the worse rail (signoff-4). The block's share of the
chip's drop budget is 3% of the supply on each rail. The chip's own drop up
to the crossings comes on top, and a coarser strap pitch raises the block's
share.

3. Clocks and Resets
====================

The two clocks are asynchronous. Every crossing between them is held inside
the block, so the chip needs no constraint between them beyond its own.

============  ===========  =========  ==================================================
Clock         Frequency    Pin        Clock tree latency, slow corner (route-7, model)
============  ===========  =========  ==================================================
clk_core      137.5 MHz    south      0.94 to 1.71 ns
clk_ddc       80 MHz       west       0.43 to 0.59 ns
============  ===========  =========  ==================================================

In shift mode both clocks run at 25 MHz. The latencies are the Liberty's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

``rst_core_n`` and ``rst_ddc_n`` are active low. Each is asserted
asynchronously and released synchronously to its own clock inside the block
(``tsa_reset_sync``), so the chip may drive them from any source without a
synchronizer. ``rst_core_n`` also clears the ``clk_ddc`` side through that
side's reset synchronizer. The release must reach the synchronizer within
one core period (7.272 ns), and the Liberty states that bound as a setup arc
to each clock with no hold arc. After a reset of either domain the block
flushes its sample FIFO, and ``s_axis_tready`` rises a few ``clk_ddc``
cycles after the later release. In shift mode (``test_mode`` high) the
synchronizers are bypassed, and the tester must release the resets with the
clocks stopped.

4. Timing at the Ports
======================

4.1 Budgets
-----------

The port budgets below count from the mean clock arrival at the block's
registers. The block meets its side with the input delays and output
delays given. The chip must deliver each input no later than the input
delay and no earlier than the minimum after that mean arrival, and it has
the output delay to capture each output before the next edge. Every stream
port is registered next to its pin.

================================  ==========  ==============  ==============
Ports                             Clock       Input delay     Output delay
                                              max / min (ns)  max / min (ns)
================================  ==========  ==============  ==============
``s_axis_tdata``, ``_tuser``,     clk_ddc     5.0 / 0.0       ·
``_tvalid``
``s_axis_tready``                 clk_ddc     ·               5.0 / 0.0
``m_axis_tdata``, ``_tvalid``     clk_core    ·               3.6 / 0.0
``m_axis_tready``                 clk_core    3.6 / 0.0       ·
``scan_in[7:0]``, ``scan_out``    clk_core    1.8 / 0.0       1.8 / 0.0
``scan_in[8]``, ``scan_out[8]``   clk_ddc     3.1 / 0.0       3.1 / 0.0
================================  ==========  ==============  ==============

A mid-size buffer (``sg13g2_buf_4``) drives every input and 10 fF loads
every output in the block's constraints. The uncertainties are 0.22 ns
(clk_core) and 0.40 ns (clk_ddc) for setup and 0.05 ns for hold. The
block was signed off with 5% OCV derates on cells and nets, with setup
slack +0.190 ns and hold slack +0.061 ns over all corners and both modes,
and 0.143 ns of port skew (signoff-4). In shift mode every scan port and
``scan_en`` get a quarter of the 40 ns cycle (10.0 ns) on each side, and
the streams keep their functional budgets.

4.2 Using the Liberty models
----------------------------

The models hold a setup and a hold arc for every data input, a
clock-to-output table for every stream output, and the clock tree path of
each clock. The chip must time them with propagated clocks, because with
ideal clocks OpenSTA takes the clock tree path out of the
clock-to-output arcs. The view check compared each model with the block's
own timing (same SDC, the corner's SPEF) on route-7. The points below hold
for those models.

- The models carry no OCV derate, because write_timing_model leaves the
  constraints' derates aside. With the 5% derates the block reads up to
  0.198 ns worse on input checks and 0.095 ns later at the outputs than
  the slow model (0.081 and 0.043 ns at the fast corner). The chip must
  therefore derate the macro's delay and check arcs as it derates its own
  cells.
- Each output has one clock-to-output table, made from the latest path,
  which the chip also reads for hold. The block's derated earliest output
  is up to 0.180 ns earlier than the slow model's and 0.078 ns earlier than
  the fast model's, so the chip must keep that much extra hold margin at
  registers that capture the block's outputs.
- Without derates the models' input checks equal the block's to 1 ps, and
  their clock-to-output reads later than the block's by up to 0.047 ns
  (slow) and 0.019 ns (fast), because the model drives the net's lumped
  capacitance where the block's timer reduces the extracted RC net.
- The input checks include the delay of the assumed ``sg13g2_buf_4`` into
  each pin. The chip adds its own driver, so the models read that delay
  (at most 0.05 ns, on ``m_axis_tready``) pessimistic for setup and
  optimistic for hold.
- ``scan_en``, ``test_mode`` and ``scan_out`` have no arcs, since the
  functional mode holds the test pins low and ``scan_out`` is gated low by
  ``test_mode``. The shift mode has no Liberty model, and scan timing at
  the chip follows the budgets of section 4.1.
- The models list ``VDD`` and ``VSS`` as plain inputs without arcs. They
  must stay unconnected in the chip's netlist or be ignored by its tools.

5. Scan
=======

Every flop is a scan flop. The nine chains are stitched in the layout, and
no chain mixes clocks, so no lockup latch is needed. The lengths below are
those of route-7 (stitch report of the base run).

=======  ==========  ======  ==========  ===========
Chain    Clock       Flops   Input       Output
=======  ==========  ======  ==========  ===========
0        clk_core    1,099   scan_in[0]  scan_out[0]
1 to 7   clk_core    1,093   scan_in[n]  scan_out[n]
8        clk_ddc     591     scan_in[8]  scan_out[8]
total                9,341
=======  ==========  ======  ==========  ===========

In shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at
25 MHz, so the longest chain (1,099 flops) shifts in 44 us. ``test_mode``
opens every clock gate, bypasses the reset synchronizers and enables the
``scan_out`` gates. Both pins must be held low in functional operation. No
chain ends on the first stage of a synchronizer. Every chain shifted a
pattern unaltered in the project's netlist simulation of route-7.

6. Sign-off Scope
=================

The sign-off command passed on route-7 (signoff-4 and signoff-5), but it
does not judge everything. The DRC and LVS runs treat each SRAM as a black
box, so the SRAMs' insides are the kit's. Density was not checked, and the
chip's fill must bring every layer over the block within the kit's density
rules. Antennas at the SRAM edges are not judged by any check, because the
SRAM abstract carries no antenna gate area. The flow places a diode at
every SRAM input and at every gate that an SRAM output drives. The command
does not compare the Liberty models with the layout, which the view check
does within the limits of section 4.2.

7. Revisions
============

The base revision ``tsa`` and the final revision ``tsa_final`` have the same
ports, outline, pin positions and power grid. The final revision adds the
second-peak record (type 4, interface description section 4.4) to the
result stream, so ``m_axis`` carries three records for every admitted hop
instead of two, and a hop is admitted only with three free entries outside
the two reserved for replies. A hop's second-peak record always follows
its peak record. Nothing else changes at the ports.

Both revisions use the macro name ``tsa``, so the chip picks one by linking
that revision's files (``tsa.*`` or ``tsa_final.*``) and never both. The
view check compares the final revision's LEF pins with the base revision's
and fails on any difference. The final revision's timing models are its
own and must replace the base models together with its GDS, netlist and
SPEF. The final revision's views of route-f2 pass the view check, with its
LEF pins and size equal to the base's. Every other figure in these notes is
the base revision's.
