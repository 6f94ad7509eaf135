Partition: wire capacitance by corner and leaves balanced on routed wires
========================================================================

Run P7 rebuilt ``rds_part`` with two changes that the top's run T5 called
for, and kept the sign-off.

- Every stage scales the fitted wire capacitance as sign-off does, 1.12 times
  at the slow corner and 0.88 times at the fast one, since the kit's
  extraction rules are nominal only. The top's worst path read 0.47 ns better
  in the flow than in sign-off without it.
- The clock-tree stage ends by routing once, reading the leaves on routed
  wires and delaying those that come early against the median. In run P6 the
  leaves, balanced on placement parasitics, spread from 0.285 ns after the
  tree to 0.404 ns at global route::

    clock: core_clk leaves on routed wires from 2.192 to 2.623 ns, 261 delayed by 284 buffers to 2.350 ns

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - P6
     - P7
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack, sign-off (ns)
     - met
     - +0.839
   * - Hold slack, sign-off (ns)
     - met
     - +0.050
   * - Setup WNS at global route, flow (ns)
     - +1.064 (nominal wire capacitance)
     - +0.738 (1.12 times at the slow corner)
   * - Skew, slow / fast, after extraction (ns)
     - 0.441 / 0.182
     - 0.304 / 0.139
   * - Insertion delay, slow, after extraction (ns)
     - 2.215
     - 2.295
   * - Cells, cell area (um2)
     - 22,710, 506,588
     - 23,265, 525,800

The flow's last report reads the nominal extraction at both corners, so its
setup slack after extraction (+1.207 ns) is higher than sign-off's. Global
route left 26 congested cells that detailed routing cleared (0 markers). The
skew is now at the partition's 0.3 ns share within 0.004 ns at the slow
corner.
