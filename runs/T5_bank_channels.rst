.. ===========================================================================
.. T5_bank_channels.rst: empty bank channels
.. ===========================================================================

======================
T5 Empty bank channels
======================

The floorplan check of local density reported 0.0% in both bank channels.
The tap step had removed rows narrower than 14 um to avoid untapped pieces
beside the memories, and that also removed the 10 um rows inside each 14 um
channel, so the accumulate registers could not sit beside their banks. The
kit's tap cell is also its end cap, so every row piece ends in taps and
narrow pieces can stay. The rows were kept, and the blockages between bank
pairs, which lay over end caps, were removed.

.. table:: Before and after

   ======  ==================  ==========  ==========
   Run     Channel density     Place WNS   Final WNS
   ======  ==================  ==========  ==========
   T4      0.0%, 0.0%          +4.5 ps     +2.6 ps
   T5      43.3%, 38.9%        +13.9 ps    -0.13 ps
   ======  ==================  ==========  ==========

The final miss of 0.13 ps led to setup repairs that aim at a 10 ps margin
(T6).
