.. ===========================================================================
.. H2_hold_margin.rst: hold slack, flow against sign-off
.. ===========================================================================

====================================
H2 Hold slack, flow against sign-off
====================================

This record is written by ``make hold-correlation`` (``scripts/hold_record.py``).
It compares the flow's hold slack on the final layout of commit f0e7118 (release 1.0's layout),
timed on the flow's own extraction with one corner loaded, with sign-off's
hold slack of run F4 on the same layout, endpoint by endpoint. For each
kind the worst 200 endpoints by sign-off's slack are compared. An edit
by hand is lost at the next run.

1 FF
====

The flow's slack less sign-off's at FF, by kind, is given in the
following table (positive: the flow saw more slack).

.. table:: Flow against sign-off, hold at FF

   ==================  =========  =================  =============  ========  =======  =======
   Kind                Endpoints  Sign-off worst ps  Flow worst ps  Least ps  Mean ps  Most ps
   ==================  =========  =================  =============  ========  =======  =======
   scan inputs (SI)    200        +20.6              +21.2          +0.1      +0.4     +1.4   
   data inputs (D)     200        +22.6              +23.3          -0.7      +0.9     +3.2   
   memory inputs       200        +22.7              +25.1          -5.8      +1.9     +3.5   
   scan enables (SE)   200        +31.8              +35.6          +1.8      +2.5     +3.8   
   clock gate enables  115        +83.9              +85.3          +0.6      +2.6     +4.8   
   ==================  =========  =================  =============  ========  =======  =======

2 SS
====

The flow's slack less sign-off's at SS, by kind, is given in the
following table (positive: the flow saw more slack).

.. table:: Flow against sign-off, hold at SS

   ==================  =========  =================  =============  ========  =======  =======
   Kind                Endpoints  Sign-off worst ps  Flow worst ps  Least ps  Mean ps  Most ps
   ==================  =========  =================  =============  ========  =======  =======
   scan inputs (SI)    200        +44.8              +45.6          -0.7      +0.8     +2.6   
   data inputs (D)     200        +47.9              +49.5          -1.2      +1.7     +4.5   
   memory inputs       200        +97.5              +102.8         -11.6     +3.6     +6.7   
   scan enables (SE)   200        +77.6              +81.7          +3.0      +3.9     +6.5   
   clock gate enables  115        +156.6             +161.4         +0.6      +5.7     +11.1  
   ==================  =========  =================  =============  ========  =======  =======

3 Margin
========

A margin matters only where hold binds. Among the compared endpoints whose
sign-off slack is under 40 ps (667 of them), the flow saw at most
3.8 ps more hold slack than sign-off.
