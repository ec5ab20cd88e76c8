.. ===========================================================================
.. N10_release_2.1.rst: release 2.0 against release 2.1 at both grades
.. ===========================================================================

====================================================
N10 Release 2.0 against release 2.1 at both grades
====================================================

Release 2.0 is the layout of run F8, and release 2.1 the layout of run F9
(``make record`` on a clean checkout of commit 5643829), each one layout
signed off with the constraints of the 1.066 GHz grade (938 ps) and of the
1.2 GHz grade (833 ps). Slacks, power and IR drop are sign-off's (its own
extraction, 5% OCV, the specified uncertainty). The clock figures come from
``make check-clock``, the SLVT share from ``make check-slvt``, the start of
placement from ``make check-utilization`` and the hold buffers from
``scripts/count_hold_buffers.tcl`` (records N7 to N9). The figures are
compared in the following table.

.. table:: Release 2.0 against release 2.1

   ==============================  ==============  ==============  ==============  ==============
   Figure                          2.0, 938 ps     2.0, 833 ps     2.1, 938 ps     2.1, 833 ps
   ==============================  ==============  ==============  ==============  ==============
   placed cells                    42,781          42,781          42,414          42,414
   spare cells among them          none            none            966             966
   cell area                       6,605.4 um2     6,605.4 um2     6,479.6 um2     6,479.6 um2
   start of placement              54.50%          54.50%          54.86%          54.86%
   SLVT share                      9.3%            9.3%            13.5%           13.5%
   setup, func, SS                 +112.2 ps       +22.0 ps        +124.3 ps       +19.3 ps
   setup, func, TT                 +225.8 ps       +167.8 ps       +237.3 ps       +179.3 ps
   setup, func, FF                 +290.0 ps       +232.0 ps       +298.2 ps       +240.2 ps
   setup, shift, SS                +472.2 ps       +367.2 ps       +413.2 ps       +308.2 ps
   setup, shift, TT                +624.3 ps       +519.3 ps       +588.3 ps       +483.3 ps
   setup, shift, FF                +710.5 ps       +605.5 ps       +688.1 ps       +583.1 ps
   hold, func and shift, SS        +31.6 ps        +31.6 ps        +30.9 ps        +30.9 ps
   hold, func and shift, TT        +19.1 ps        +19.1 ps        +20.5 ps        +20.5 ps
   hold, func and shift, FF        +12.6 ps        +12.6 ps        +11.9 ps        +11.9 ps
   ``clk_core`` insertion, SS      328.5 ps        328.5 ps        277.1 ps        277.1 ps
   ``clk_core`` register skew, SS  8.7 ps          8.7 ps          11.3 ps         11.3 ps
   memory pins from the mean, SS   -32.1 to -25.1  -32.1 to -25.1  -34.2 to -31.8  -34.2 to -31.8
   memory pins from the mean, FF   -19.0 to -16.6  -19.0 to -16.6  -25.0 to -19.2  -25.0 to -19.2
   power at TT                     56.7 mW         63.6 mW         55.3 mW         62.0 mW
   leakage at TT                   0.84 mW         0.84 mW         0.86 mW         0.86 mW
   static IR drop, VDD             2.14%           2.40%           2.14%           2.40%
   hold buffers                    758             758             233             233
   hold buffers, scan links        462             462             40              40
   hold buffers, memory inputs     96              96              2               2
   hold buffers, functional        200             200             191             191
   wire length                     305,242 um      305,242 um      300,037 um      300,037 um
   ==============================  ==============  ==============  ==============  ==============

The hold buffers fall by 525 and the insertion by 51.4 ps, and the spare
groups add 86.5 um2 while the cell area falls by 125.8 um2, because most
hold buffers are gone and one delay cell stands in for a string. Setup at
833 ps loses 2.7 ps. The SLVT share rises from 9.3 to 13.5%, within the
25% bound. It is 8.7% after placement, and the setup repairs behind the
tree raise it: the scan-order stage found 165 endpoints short and resized
27,858 cells (23,783 by threshold voltage), and global routing found 75
and resized 4,568, where release 2.0's scan-order stage resized 7,281. The
repair sizes the whole block once any endpoint fails, so a few short paths
of the new tree (the matrix columns' sums among them) move many cells.
Leakage at TT rises by 0.02 mW. Setup in shift mode is held by the
crossings, whose bound is one ``clk_core`` period, and falls by 59 ps
with the clocks' new arrivals: at SS the ``clk_core`` register mean comes
49.7 ps earlier than in release 2.0, and the latest ``hclk`` sink 39.0 ps
earlier.

Sign-off's ``clocks`` group reads a skew of 12.9 ps on release 2.1, over
registers and memories with its own derates, where ``make check-clock``
reads 11.3 ps over the registers alone. The first is held by sign-off's
limit of 80 ps, the second by the tree's own target of 12 ps.
