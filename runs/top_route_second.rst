Top clock tree and routing: second pass
=======================================

Run T5 carried ``rds_top`` to GDS at commit b5b36d5, with the views of the
signed-off partition (run P6, insertion 2.215 ns at the slow corner). It
answered run T4's unbalanced tree, its failing rtl check and its late scan
return.

Causes and fixes
----------------

- Tree: the regions and the gated trees are now balanced to the partitions'
  pin arrival plus their insertion, late gates are fed by buffered taps from
  earlier nets, the south band is four regions, and the trunk buffers stand
  1 mm apart. After the tree the skew was 0.564 ns at the slow corner, where
  T4 had 4.43 ns.
- rtl and equiv: with no fsm pass and no register merging, and with the head
  registers that feed partition 0's scan inputs, both checks pass every item.
- Scan return: the return registers at the west end take the 6 mm path from
  partition 3, and no port path fails.
- Port buffers and slew: ``buffer_ports`` runs at placement, and the routed
  repair keeps a 40% slew margin. Electrical passes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - T4
     - T5
   * - Setup WNS, sign-off, func slow (ns)
     - -2.055 (27 endpoints)
     - -0.536 (20 endpoints)
   * - Hold WNS, sign-off, fast (ns)
     - not recorded
     - -0.064 (6 endpoints)
   * - Setup WNS, flow: tree, global route, extracted (ns)
     - -1.048, -2.171, -1.925
     - -0.058, +0.061, -0.063
   * - Skew, flow: tree, global route, extracted, slow (ns)
     - 4.43, 2.85, 2.49
     - 0.564, 1.318, 1.023
   * - rtl, equiv, crossings, electrical, clocks, LVS in sign-off
     - rtl, equiv, electrical and clocks fail
     - all pass
   * - Cells, cell area (um2)
     - 26,735, 592,135
     - 26,620, 590,727

The whole run, DRC left out, ended::

  SIGNOFF FAIL rds_top (not signed off): 24 passed; failed: rtl, lvs, slack, clocks, electrical, record

Of these, rtl, lvs, clocks and electrical failed only on pending rows whose
misses had gone. It took 6.6 minutes.

What the run showed
-------------------

The worst setup path runs from ``u_rx10.drop_valid`` across the die to the
enable of a clone of the report registers' clock gate: 6.4 ns of data, with
the gate's clock at 3.75 ns against the launching register's 5.01 ns. The flow timed it 0.47 ns better than
sign-off, because the kit's extraction rules are nominal only and sign-off
takes 1.12 times the wire capacitance at the slow corner and 0.88 times at
the fast one. The six hold misses are scan hops at the fast corner, for the
same reason.

The skew grew from 0.564 ns after the tree to 1.318 ns at global route,
because the tree was balanced on the fitted Steiner figure for clock wires
(1.18 ohm a micron, right for short leaf nets with many vias), while the long
taps and chains route on Metal2 to Metal5 at 0.44 ohm a micron. The taps then
arrived early and the gated registers spread from 4.13 to 5.44 ns.

The next run scales the flow's wire capacitance by corner as sign-off does,
estimates the top's clock at Metal3's figures while the tree is built, and
routes once at the end of the clock-tree stage to delay the leaves that come
early on routed wires. The DRC check was not run on this database.
