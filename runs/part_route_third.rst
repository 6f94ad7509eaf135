Partition sign-off: third pass
==============================

Run P6 answered the open items of run P5: setup at one clock-gate enable,
hold on 13 scan hops, 20 long nets over the slew limit and one over the
capacitance limit. It was built at commit 1397a6a (the partition's inputs are
unchanged at 0b0abc2).

Causes and fixes
----------------

- Hold on scan hops: the leaves' balancing ran last at global route, after
  hold repair, and delayed the capture leaves of paths that the repair had
  just closed. Balancing first and repairing after stopped the resizer::

    [ERROR EST-0104] inconsistent parasitics state

  This stayed so with a fresh ``global_route`` and ``estimate_parasitics``
  between the rounds, so the leaves are now balanced in the clock-tree stage,
  on placement parasitics, ahead of timing repair.
- Slew and capacitance: the routed repair now keeps a 40% margin instead of
  20%. The register ``u_scheduler.data[24]`` in the pin channel, with its
  loads 500 um away round the banks, is buffered at global route.
- Wire RC: every stage reads the table fitted from the design's own
  extraction (``flow/layer_rc.tcl``). The platform's table puts five to six
  times the fitted resistance on Metal2 to Metal5, so global route read setup
  0.5 ns worse than extraction. It now reads it 0.05 ns better.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - P5
     - P6
   * - Setup WNS, sign-off, func slow (ns)
     - -0.052 (1 endpoint)
     - met
   * - Hold, sign-off, every corner
     - -0.023 ns (13 endpoints)
     - met
   * - Pins over the slew limit, slow
     - 20, worst 2.088 ns
     - 0
   * - Pins over the capacitance limit
     - 1 (329 fF)
     - 0
   * - Setup WNS, flow: global route, extracted (ns)
     - +0.515, +0.331
     - +1.064, +1.010
   * - Hold WNS after extraction, flow (ns)
     - -0.025
     - +0.053
   * - Skew after extraction, slow / fast (ns)
     - 0.396 / 0.165
     - 0.441 / 0.182
   * - Insertion delay after extraction, slow (ns)
     - 1.986
     - 2.215
   * - Cell area (um2)
     - 503,035
     - 506,588

A whole sign-off run of this database with ``--record`` ended::

  SIGNOFF PASS rds_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

and wrote the partition's rows of ``runs/signoff.csv``. It took 16 minutes,
most of them in the DRC check.

What stays open
---------------

The skew rose to 0.441 ns at the slow corner, against the partition's
0.3 ns share of the 0.6 ns target: the leaves are now balanced on placement
parasitics, and the spread grows from 0.285 ns after the tree to 0.404 ns at
global route. The insertion delay rose by 0.23 ns with the fitted wire RC.
