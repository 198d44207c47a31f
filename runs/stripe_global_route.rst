Partition global route
======================

The partition went from the stripe-cts-2 database through global routing at
commit e4b4443 (``make stripe-grt``, 12 cores). Global routing found no
overflow on any layer:

.. code-block:: none

   Layer   Resource   Demand   Usage (%)   Overflow
   M2      561263     180198   32.11%      0
   M3      760950     201816   26.52%      0
   M4      586139      92020   15.70%      0
   M5      654848      57092    8.72%      0
   M6      500239      73450   14.68%      0
   Total wirelength: 446674 um, 62519 nets

Timing repair on the global routes found 13 setup endpoints, all repaired,
and 649 hold endpoints, which took 840 more hold buffers, most of them again
on scan inputs.

The step then stopped in antenna repair for over 15 minutes with
``GRT-0246`` (no antenna diode in the library), and the run was stopped by
hand, so no ``5_1_grt.odb`` was written. The kit's technology LEF holds no
antenna rules, so ``flow/common/asap7.mk`` now sets ``SKIP_ANTENNA_REPAIR``.
Detailed routing has not run. The slack after global routing was not
reported, because the step did not finish.
