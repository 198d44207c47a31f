Unbuffered scan enable after global routing
===========================================

The second global route of the partition (stripe-grt-2, commit e4b4443 with
``SKIP_ANTENNA_REPAIR``) finished with no overflow and a worst setup slack
of +6.87 ps at the slow corner:

.. code-block:: none

   global route report_worst_slack
   worst slack max 6.87
   Design area 17521 um^2 58% utilization.

Its slew report showed the cause of a larger problem. The ``scan_en`` net
drives the SE pin of all 8,634 scan flops with no buffer, and ``test_mode``
drives every clock gate's SE pin the same way:

.. code-block:: none

   Pin                                          Limit   Slew       Slack
   u_operand_window/column_left[205]$_DFF_P_/SE 320.00  203471.47  -203151.47 (VIOLATED)
   u_mac_array/gen_lane[10].u_lane/u_accumulator_gate/u_icg/SE
                                                320.00  1994.98    -1674.98 (VIOLATED)

The flow read the ``func`` constraints, which hold both ports at 0 by case
analysis, and the repair steps leave a constant net alone. Detailed routing
was stopped, because a layout with these nets would fail the electrical
checks and the ``shift`` mode.

The flow now reads ``constraints/<level>.flow.sdc``, which sources the
``func`` constraints and lifts the case analysis on ``scan_en`` and
``test_mode``. Repair then buffers both nets and fixes hold on the scan
paths at the flow's clock. Sign-off still reads the ``func`` and ``shift``
files, which hold the ports by case analysis.
