..
   ==========================================================================
   place-2.rst : setup repair after placement
   ==========================================================================

=====================================
Run place-2: Setup Repair
=====================================

1. Result
=========

With ``repair_timing -setup`` after placement the worst slack rose to
-0.246 ns. The worst path, in the CORDIC of u_fine, carried a chain of 28
``rebuffer`` cells that the repair had strung on it:

.. code-block:: text

        1    0.006    0.053    0.118    4.908 ^ rebuffer13773/X (sg13g2_buf_1)
        1    0.005    0.044    0.115    5.023 ^ rebuffer13772/X (sg13g2_buf_1)
        ...
                                         -0.246   slack (VIOLATED)
   [WARNING RSZ-0062] Unable to repair all setup violations.

2. Cause
========

The buffer move of ``repair_timing`` isolates side loads one buffer at a time
and can leave a chain of them in series on a critical path, which it then
cannot repair. Of 314 rebuffer cells, 167 were driven by another rebuffer.

3. Fix
======

A trial on the placed database removed the 167 chained cells with
``remove_buffers`` and ran ``repair_timing`` again without the buffer move
(``unbuffer,sizeup,swap,clone,split``). The flow now does the same after its
first repair round (run place-3).

4. Figures
==========

The trial gave these figures on the place-2 database.

=======================  ==========  ==========
Step                     WNS (ns)    TNS (ns)
=======================  ==========  ==========
after the first repair   -0.246      -1.091
chains removed           -0.225      -26.799
second repair            0.000       0.000
=======================  ==========  ==========

5. Not checked
==============

Routing, overflow and DRC were not run. The running-maximum compare kept
0.982 ns here, below the 1.5 ns that the architecture plan (section 4)
asks for.
