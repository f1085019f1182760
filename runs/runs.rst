..
   ==========================================================================
   runs.rst : placement runs of the base revision
   ==========================================================================

==========================
Waikato-TSA Placement Runs
==========================

Each run below went from the RTL through synthesis, scan replacement,
floorplan, power grid and placement with ``make place``. Timing is at
slow_1p08V_125C with ideal clocks, 5% derates, estimated parasitics and the
functional constraints. Hold is shown for completeness only, since no clock
tree exists yet. Area is the placed standard-cell area without the SRAMs.
The RTL was still being completed during these runs, so the first three
differ a little in their netlists.

The table gives one row for each run that decided something.

=======  ==========  ========  =========  =========  ==========  =======  ==============  ==============================================
Run      Stage       WNS (ns)  TNS (ns)   Hold (ns)  Overflow    DRC      Area (um²)      Note
=======  ==========  ========  =========  =========  ==========  =======  ==============  ==============================================
place-1  placement   -6.898    -3188.099  +0.058     not routed  not run  not recorded    repair_design alone, slow fanout trees
place-2  placement   -0.246    -1.091     -0.156     not routed  not run  not recorded    setup repair leaves a chain of 28 buffers
place-3  placement   -0.009    -0.011     -0.005     not routed  not run  not recorded    chains removed, SRAMs placed by odb
place-4  placement   +0.067    0.000      -0.282     not routed  not run  1,086,572       timing-driven global placement, adopted
place-5  placement   -0.003    -0.003     -0.466     not routed  not run  952,043         width 11, shared ties, adopted
=======  ==========  ========  =========  =========  ==========  =======  ==============  ==============================================

The records ``place-1.rst`` to ``place-5.rst`` beside this file give each run's
cause, fix and figures.
