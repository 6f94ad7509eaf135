Partition sign-off: second pass
===============================

Run P5 answered the first sign-off run of ``rds_part`` (run P4), which
failed on DRC, on clock-gate enables, on port buffers and, in the project's
four-state check, on scan outputs that stayed unknown after reset.

Causes and fixes
----------------

- DRC M4.d (2 markers): the south-edge Metal4 pins were 0.2 by 0.4 um, so
  0.08 um2 against 0.144. The floorplan now lengthens every pin into the die
  until it meets its layer's minimum area (Metal4 0.2 by 0.8 um, Metal3 0.4 by
  0.4 um). The pins are redrawn in place, since placing them again pushed the
  crowded north pins over bank ``g_link[0]``.
- DRC NW.b1 (58 markers): the 2 um halo beside the banks left less than
  1.8 um of PWell between the rows' NWell and the bank's. The blockage and the
  row cut on the banks' sides are now 4 um.
- Setup and slew on clock-gate enables: the tree step moved each gate towards
  its registers and left its enable net long, for example the gate of
  ``g_region[0].u_chain.g_store[5]`` moved from (215, 178) to (803, 166) with
  its driver at x = 208, and a 2.73 ns slew on its enable pin. The clock-tree
  stage now runs ``repair_design`` right after the tree, and its report shows
  no slew or fanout violation.
- Port buffers: ``buffer_ports`` runs after scan stitching::

    RSZ-0027 Inserted 157 sg13g2_buf_2 input buffers
    RSZ-0028 Inserted 79 sg13g2_buf_2 output buffers

- Unknown scan outputs: every chain ended on a register without a reset. The
  stitcher now ends each chain on the register with a reset that lies nearest
  its ``scan_out`` pin, counting the detour round the banks, and
  ``scripts/check_scan.py`` fails a chain that does not.
- Hold at global route: the repair now keeps the full 0.08 ns margin.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - P4
     - P5
   * - DRC markers (sign-off deck)
     - 60 (M4.d 2, NW.b1 58)
     - 0
   * - Setup WNS, sign-off, func slow (ns)
     - -0.355
     - -0.052 (1 endpoint)
   * - Hold WNS, sign-off, fast (ns)
     - -0.016 (11 endpoints)
     - -0.023 (13 endpoints)
   * - Pins over the 1.5 ns slew limit, slow
     - 34, worst 2.73 ns
     - 20, worst 2.088 ns
   * - Ports without a buffer
     - 63
     - 0
   * - Scan outputs after reset, func mode
     - unknown
     - known
   * - Setup WNS after extraction, flow (ns)
     - +0.125
     - +0.331
   * - Skew after extraction, slow / fast (ns)
     - 0.342 / 0.127
     - 0.396 / 0.165
   * - Cell area (um2)
     - 502,211
     - 503,035

What stays open
---------------

The whole run ended SIGNOFF FAIL only because the two DRC rows were still in
the pending list after their markers had gone. With the rows removed, a
second whole run of the same database (commit 8f0bb8f) ended::

  SIGNOFF OPEN rds_part (not signed off): 26 passed; open: slack, electrical, record

Hold misses of 0.016 to 0.023 ns on scan hops remain, because the leaf
balancing that follows hold repair at global route delays their capture
leaves (``clkbuf_balance_1`` adds 0.059 ns at the fast corner). Balancing
before the repair stopped the resizer::

  EST-0104 inconsistent parasitics state

The worst slew (2.088 ns) and the one capacitance miss (329 fF against 300)
are on ``u_scheduler.data[24]``, whose register sits in the pin channel under
bank ``g_link[0]`` with its loads about 500 um away round the banks. The
partition's skew (0.396 ns) is over its 0.3 ns share.
