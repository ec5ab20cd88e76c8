.. ===========================================================================
.. N6_release_2.0.rst: release 1.2 against release 2.0 at both grades
.. ===========================================================================

====================================================
N6 Release 1.2 against release 2.0 at both grades
====================================================

Release 1.2 is the layout of run F7 (its sign-off figures, as run V5
repeated them, at 938 ps). Release 2.0 is the layout of run F8, one layout
signed off with the constraints of the 1.066 GHz grade (938 ps) and of the
1.2 GHz grade (833 ps). Slacks are sign-off's (its own extraction, 5% OCV,
the specified uncertainty); the clock figures come from ``make
check-clock``, the SLVT share from ``make check-slvt`` and the hold buffers
from ``make paths``. The figures are compared in the following table.

.. table:: Release 1.2 against release 2.0

   ==============================  ==============  ==============  ==============
   Figure                          1.2, 938 ps     2.0, 938 ps     2.0, 833 ps
   ==============================  ==============  ==============  ==============
   placed cells                    40,400          42,781          42,781
   synthesized cells               36,907          37,311          37,311
   cell area                       6,330.8 um2     6,605.4 um2     6,605.4 um2
   SLVT share                      7.3%            9.3%            9.3%
   setup, func, SS                 +28.2 ps        +112.2 ps       +22.0 ps
   setup, func, TT                 +205.6 ps       +225.8 ps       +167.8 ps
   setup, func, FF                 +284.1 ps       +290.0 ps       +232.0 ps
   setup, shift, SS                +509.1 ps       +472.2 ps       +367.2 ps
   setup, shift, TT                +654.8 ps       +624.3 ps       +519.3 ps
   setup, shift, FF                +733.2 ps       +710.5 ps       +605.5 ps
   hold, func and shift, SS        +31.4 ps        +31.6 ps        +31.6 ps
   hold, func and shift, TT        +21.2 ps        +19.1 ps        +19.1 ps
   hold, func and shift, FF        +12.5 ps        +12.6 ps        +12.6 ps
   ``clk_core`` insertion, SS      273.0 ps        328.5 ps        328.5 ps
   ``clk_core`` register skew, SS  20.6 ps         8.7 ps          8.7 ps
   memory pins from the mean, SS   -38.6 to -22.5  -32.1 to -25.1  -32.1 to -25.1
   power at TT                     55.2 mW         56.7 mW         63.6 mW
   leakage at TT                   0.82 mW         0.84 mW         0.84 mW
   static IR drop, VDD             2.14%           2.14%           2.40%
   hold buffers                    289             758             758
   wire length                     303,335 um      305,242 um      305,242 um
   ==============================  ==============  ==============  ==============

Setup in shift mode is held by the crossings, whose bound is one
``clk_core`` period of the grade, so it falls with the grade. Release
1.2's shift setup (+509.1 ps) came from the DROP crossing that its ECO
added. The hold buffers are 96 at memory inputs (1.2: 0), 462 on scan
links (1.2: 101) and 200 functional (1.2: 188). The new tree clusters the
flops differently, so 775 scan links join two branches against 361 in
1.2; the memory inputs' buffers were not broken down further. Power at
1.2 GHz takes the memories at 4.5 and 2.25 mW (4.0 and 2.0 mW at
1.066 GHz), and the activity of the bench at 833 ps.
