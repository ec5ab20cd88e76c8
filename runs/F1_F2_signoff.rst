.. ===========================================================================
.. F1_F2_signoff.rst: first whole sign-off runs
.. ===========================================================================

=============================
F1 and F2 whole sign-off runs
=============================

F1 ran the whole sign-off on the R5 layout (12 minutes on 8 threads). It
passed 26 checks and failed two::

   FAIL  structure  fail unread_input: 1 unread inputs not listed under
         [[allow]] what = "unread_input": htrans[0]
   FAIL  crossings  fail unlisted/func: 1842 crossings with no [[crossing]]
         entry: rst_core_n (asynchronous) to u_reset_sync.stage_first_q ...

``htrans[0]`` is unread by design, because ``htrans[1]`` alone separates the
transfers that the register file answers from IDLE and BUSY. It is listed
under ``[[allow]]`` with that reason. The crossings were listed by scheme:
the pairs' requests and acknowledges and the busy level as synchronizers,
the core reset and each domain's reset state as resets, and the
configuration and return registers as qualified data. ``--only crossings``
then passed 7 of 7 items.

F2 ran the whole sign-off on the R7 layout with these entries::

   SIGNOFF PASS indore_vfe: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. table:: Main figures

   ================================  ==========  ==========
   Figure                            F1          F2
   ================================  ==========  ==========
   setup slack, SS                   +31.7 ps    +31.2 ps
   hold slack, FF                    +20.7 ps    +20.6 ps
   power                             55.2 mW     55.3 mW
   IR drop                           2.14%       2.14%
   tile cycles                       21,528      21,528
   pass 2 latency                    14          14
   ================================  ==========  ==========

The DRC check ran on 50 of the die's 247 windows, which the command draws,
and counted 53,408 markers in 15 rules that stock blocks break too. Power
and IR drop rest on the specified macro powers and a typical view of the
memories, so they are estimates.

F3 repeated the whole run inside ``make signoff`` on a clean checkout of
commit f8b5716, after rebuilding every stage, and gave the same verdict and
figures as F2. Its report lines are in ``runs/F3_signoff_excerpt.txt``.
