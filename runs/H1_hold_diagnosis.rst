.. ===========================================================================
.. H1_hold_diagnosis.rst: hold before repair
.. ===========================================================================

=====================
H1 Hold before repair
=====================

This record is written by ``make hold-diagnosis`` (``scripts/hold_record.py``)
from the clock-tree stage of commit b5eb323: the tree is built and setup
repaired, the scan chains are still in their placement order and no hold
repair has run. Wires are estimated from the placement, the fast corner
is loaded alone, and an endpoint counts when its hold slack is under the
repair margin of 10 ps. An edit by hand is lost at the next run.

1 Endpoints short of the margin
===============================

The endpoints read (those under the table's bound) are counted by kind in
the following table.

.. table:: Endpoints by kind

   =================  =====  ===========  ==========  ========
   Kind               Read   Under 10 ps  Under 0 ps  Worst ps
   =================  =====  ===========  ==========  ========
   scan inputs (SI)   7,719  432          66          -38.2   
   data inputs (D)    3,851  275          64          -14.9   
   memory inputs      504    0            0           +22.0   
   scan enables (SE)  583    0            0           +31.2   
   =================  =====  ===========  ==========  ========

2 Scan links
============

A scan link joins two flops. The links read are split by what the two
clock paths share: the leaf driver, else the clock gate. Capture is the
capturing flop's clock arrival at FF, skew the timer's clock skew of the
check between the launching and the capturing clock pin, CRPR the
common-path credit, and the hold time the SI pin's requirement. The means
are given in the following table.

.. table:: Scan links by shared clock path

   ==============================  =====  ===========  ========  ==========  =======  =======  ============  =======
   Link                            Read   Under 10 ps  Slack ps  Capture ps  Skew ps  CRPR ps  Hold time ps  Wire um
   ==============================  =====  ===========  ========  ==========  =======  =======  ============  =======
   one leaf                        3,332  0            +30.5     168.0       -8.4     -21.8    +5.8          1.7    
   one clock gate, two leaves      831    14           +29.2     175.4       -14.3    -16.6    +5.1          6.4    
   two clock gates or none shared  3,549  411          +18.8     149.1       -19.4    -9.2     +5.7          2.4    
   ==============================  =====  ===========  ========  ==========  =======  =======  ============  =======

Among the links under the margin, the capture clock's drivers below the
last one that both paths share are counted in the following table (0: one
leaf).

.. table:: Links under the margin by drivers apart

   =============  =====
   Drivers apart  Links
   =============  =====
   2              4    
   3              63   
   4              358  
   =============  =====

3 Data and memory inputs
========================

Of the 275 data inputs under the margin, 275 start at an input
port, whose specified least input delay is 0 ps from the mean clock arrival.
No memory input is under the margin; the worst of the 504 read has
+22.0 ps against a hold requirement of
50.0 ps.
