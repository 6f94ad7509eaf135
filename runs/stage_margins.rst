Stage margins from the endpoints of runs P7 and T7
==================================================

The written setup margins of placement, the clock tree and global route (see
the specification, Budgets, Stage margins) come from every endpoint's slack
in runs P7 and T7, where they had come from the worst path alone. The
endpoint dump was run on copies of each level's placement, clock-tree,
global-route and routed databases (T7's routed one after its hold repair),
in both modes at the slow corner. The routed dumps read the extraction at
sign-off's slow-corner capacitance.

Neither run kept its global routes, so each level's global-route stage was
run again from its frozen clock-tree database at four threads. Both gave the
same database and report as the run, and the dumps read those routes. A dump
took 3 to 4 s at placement and 10 to 18 s at the later stages, for each mode.

The first dump of T7's clock tree read -0.377 ns at worst, against -0.184 ns
in the stage report, because the top's tree stage times its clock nets at
Metal3's figures and the dump did not. With those figures every dump gives
the worst slack of its stage report, and the routed ones give sign-off's.

.. list-table:: Worst setup slack, functional mode (ns)
   :header-rows: 1

   * - Run
     - Placement, dump / report
     - Clock tree, dump / report
     - Global route, dump / report
     - Routed, dump / sign-off
   * - P7
     - +1.212 / +1.212
     - +0.745 / +0.745
     - +0.738 / +0.738
     - +0.839 / +0.839
   * - T7
     - -0.470 / -0.470
     - -0.184 / -0.184 (first dump -0.377)
     - +0.081 / +0.081
     - +0.074 / +0.074

The stage margins check (``scripts/stage_margins.py``) passed with the
written margins. It found no endpoint that meets a margin and fails once
routed, since no endpoint of either run fails once routed. Its summary, with loss as the stage's slack minus the
routed slack and near critical as under 1.0 ns at either end::

  level     mode   stage     margin  matched  median     p99  near   worst misses
  rds_part  func   4_place     2.45    10621  +0.238  +1.424     5  +2.292      0
  rds_part  func   5_cts       0.55    10621  +0.008  +0.495     7  +0.299      0
  rds_part  func   6_groute    0.70    10621  -0.027  +0.075    13  +0.252      0
  rds_top   func   4_place     2.45    11305  +0.295  +1.922   147  +2.431      0
  rds_top   func   5_cts       0.55    11305  +0.005  +0.731   394  +0.519      0
  rds_top   func   6_groute    0.70    11309  -0.020  +0.453   180  +0.669      0
  stage_margins: PASS (12 stage and mode comparisons, no miss)

The shift-mode rows have no near-critical endpoint. The check's own test
broke copies of these dumps five ways and saw the check fail each time and
pass on the unbroken copies (6 passed, 0 failed). The dumps were not made
through make in a whole flow run, and ``make signoff`` was not run with them.
