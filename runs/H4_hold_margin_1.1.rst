.. ===========================================================================
.. H4_hold_margin_1.1.rst: hold slack, flow against sign-off
.. ===========================================================================

====================================
H2 Hold slack, flow against sign-off
====================================

This record is written by ``make hold-correlation`` (``scripts/hold_record.py``).
It compares the flow's hold slack on the final layout of commit 14f5693,
timed on the flow's own extraction with one corner loaded, with sign-off's
hold slack of run F6 on the same layout, endpoint by endpoint. For each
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
   scan inputs (SI)    200        +12.5              +12.8          -0.2      +0.4     +1.8   
   data inputs (D)     200        +19.5              +20.4          -0.9      +0.7     +4.2   
   memory inputs       200        +28.3              +30.2          -3.1      +2.0     +3.7   
   scan enables (SE)   200        +34.2              +36.9          +2.0      +2.8     +4.2   
   clock gate enables  115        +79.6              +81.5          +0.1      +2.3     +6.6   
   ==================  =========  =================  =============  ========  =======  =======

2 SS
====

The flow's slack less sign-off's at SS, by kind, is given in the
following table (positive: the flow saw more slack).

.. table:: Flow against sign-off, hold at SS

   ==================  =========  =================  =============  ========  =======  =======
   Kind                Endpoints  Sign-off worst ps  Flow worst ps  Least ps  Mean ps  Most ps
   ==================  =========  =================  =============  ========  =======  =======
   scan inputs (SI)    200        +31.4              +31.6          -0.6      +0.7     +2.6   
   data inputs (D)     200        +53.0              +53.8          +0.4      +2.6     +6.2   
   memory inputs       200        +106.5             +110.5         -3.5      +3.9     +8.1   
   scan enables (SE)   200        +83.8              +88.0          +2.6      +4.1     +6.1   
   clock gate enables  115        +164.4             +170.3         +0.4      +4.9     +11.8  
   ==================  =========  =================  =============  ========  =======  =======

3 Margin
========

A margin matters only where hold binds. Among the compared endpoints whose
sign-off slack is under 40 ps (636 of them), the flow saw at most
4.2 ps more hold slack than sign-off.
