..
   ==========================================================================
   place-f1.rst : first synthesis and placement of the final revision
   ==========================================================================

=============================================================
Run place-f1: Final Revision, First Synthesis and Placement
=============================================================

1. Result
=========

The base RTL with ``eco/tsa_final.patch`` (second-peak reporting, RTL of
the first patch) went through the base synthesis, scan replacement,
floorplan and grid scripts into the frozen outline. Placement then ran under
the settings of the final revision (``eco/flow/settings.tcl``, applied by
``eco/flow/stage.tcl``) with the wire
capacitance of the sign-off corners. The netlist after scan replacement is
at 54.33% by the measure of specification 9.1, against a ceiling of 56%. The
stage reports gave these lines:

.. code-block:: text

   == final 2_scan        cells 48691   cell_area_um2 967263.9   scan_flops 9655
   == final 3_floorplan   die 1803.060 x 1202.040   core_rows 310   utilization_pct 54.33
   == final 5_place       wns_ns 0.050   tns_ns 0.000   hold_wns_ns -0.487
                          compare_slack_ns 1.316   cells 52898   cell_area_um2 1000425.7

The synthesis report per unit is compared with that of the base below
(logic cells without buffers and ties, and area after mapping).

==================  ===========  ===========  ============  ============
Unit                Base logic   Final logic  Base (um²)    Final (um²)
==================  ===========  ===========  ============  ============
tsa_peak            3,452        6,441        51,085.2      92,584.2
tsa_formatter       3,176        3,211        53,603.6      55,098.5
tsa_fft             20,591       20,491       467,323.7     466,072.9
tsa_fine            9,501        9,423        111,652.2     110,330.7
other units         7,861        7,861        125,640.4     125,640.4
total               44,581       47,427       809,305.2     849,726.7
==================  ===========  ===========  ============  ============

The peak search grew by 41,499 um², most of it the 310 flops of the ranked
list with their compares and selects. The transform and the fine stage
became smaller by about 1,300 um² each, which is synthesis noise from a
changed neighbour. After scan replacement the netlist grew by 41,913 um²
(4.5%), well inside the 71,600 um² that 56% allows.

2. Placement and global route
=============================

The running-maximum compare (bin power into the ten list entries) is the
deepest path of the peak search, at +1.316 ns after placement with the wire
capacitance of the slow corner. A trial global route of this placement with
the layer adjustments of the base had no overflow.

.. code-block:: text

   Metal2          166045         72391           43.60%             0 /  0 /  0
   Metal3          290175        112810           38.88%             0 /  0 /  0
   Metal4          409704         41545           10.14%             0 /  0 /  0
   Metal5          493711         24947            5.05%             0 /  0 /  0
   Total          1359635        251693           18.51%             0 /  0 /  0

The placement density (0.65) and the layer adjustments therefore stay at
the values of the base. They are now set in ``eco/flow/settings.tcl`` from
these figures.
