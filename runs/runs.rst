Runs
====

One row for each run of the flow that decided something. Timing is at the
slow corner with 5% derates, scan flops, clock gates and 0.25 ns of
uncertainty. Before the clock tree the clocks are ideal. Hold, overflow and
DRC are given from the stage where they are first measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC markers
     - Cell area (um2)
     - Record
   * - P1
     - ``rds_part``
     - before 1818516
     - placement
     - -1.481
     - -6.420
     - not run
     - not run
     - not run
     - 428,084
     - Partition placement: the part_id strap
   * - P2
     - ``rds_part``
     - 865154c
     - placement
     - +0.280
     - 0.000
     - not run
     - not run
     - not run
     - 427,498
     - Partition placement: the register chain inputs
   * - P3
     - ``rds_part``
     - df4634e
     - placement
     - +1.129
     - 0.000
     - not run
     - not run
     - not run
     - 427,211
     - Partition placement: the register chain inputs
   * - T1
     - ``rds_top``
     - before 1818516
     - placement
     - -3.005
     - -132.801
     - not run
     - not run
     - not run
     - 374,432
     - Top placement: the lock decision
   * - T2
     - ``rds_top``
     - ebf302e
     - placement
     - -1.496
     - -16.988
     - not run
     - not run
     - not run
     - 450,728
     - Top placement: the lock decision
   * - T3
     - ``rds_top``
     - 8997ef6
     - placement
     - -0.242
     - -1.054
     - not run
     - not run
     - not run
     - 449,140
     - Top placement: the lock decision
   * - P4
     - ``rds_part``
     - 1706b62
     - GDS, whole sign-off run (FAIL)
     - +0.125 (sign-off -0.355)
     - 0.000
     - -0.013 (sign-off -0.016)
     - 0
     - 0 router, 60 deck
     - 502,211
     - Partition clock tree and routing: first pass
   * - T4
     - ``rds_top``
     - 1706b62
     - GDS, sign-off run stopped in DRC
     - -1.925 (sign-off -2.055)
     - -6.688
     - -0.034
     - 0
     - 0 router, deck not finished
     - 592,135
     - Top clock tree and routing: first pass
   * - P5
     - ``rds_part``
     - 7d686d5
     - GDS, whole sign-off run (FAIL on stale pending rows)
     - +0.331 (sign-off -0.052)
     - 0.000
     - -0.025 (sign-off -0.023)
     - 0
     - 0
     - 503,035
     - Partition sign-off: second pass
   * - P6
     - ``rds_part``
     - 1397a6a
     - GDS, whole sign-off run (PASS)
     - +1.010 (sign-off met)
     - 0.000
     - +0.053 (sign-off met)
     - 0
     - 0
     - 506,588
     - Partition sign-off: third pass
   * - T5
     - ``rds_top``
     - b5b36d5
     - GDS, sign-off run without DRC (FAIL)
     - -0.063 (sign-off -0.536)
     - -0.101
     - -0.090 (sign-off -0.064)
     - 0
     - 0 router, deck not run
     - 590,727
     - Top clock tree and routing: second pass
   * - P7
     - ``rds_part``
     - 1e4d7ec
     - GDS, whole sign-off run (PASS)
     - +1.207 (sign-off +0.839)
     - 0.000
     - +0.045 (sign-off +0.050)
     - 26 cells at global route
     - 0
     - 525,800
     - Partition: wire capacitance by corner and leaves balanced on routed wires
   * - T6
     - ``rds_top``
     - 1e4d7ec
     - GDS, whole sign-off run (FAIL)
     - +0.054 (sign-off -0.170)
     - 0.000
     - -0.223 (sign-off -0.125)
     - 0
     - 0 router, 105 deck (M4.d 25, NW.b1 80)
     - 607,969
     - Top: sign-off's corners in the flow, the timer path and a hold repair stage
   * - T7
     - ``rds_top``
     - bf98d90, hold repair 24656f3
     - GDS, whole sign-off run (OPEN)
     - +0.344 (sign-off +0.074)
     - 0.000
     - +0.011 (sign-off +0.038)
     - 0
     - 0 router, 0 deck
     - 628,018
     - Top: sign-off's corners in the flow, the timer path and a hold repair stage
   * - T8
     - ``rds_top``
     - fbc7da2 to d6e56a6, on T7's placement
     - final database, not signed off
     - +0.194 at global route
     - 0.000
     - +0.048 at extraction before repair
     - 0
     - 10,205 router markers after the repair's second routing
     - 563,005
     - Top: the clock as roots balanced on routed wires
   * - P8
     - ``rds_part``
     - d6e56a6
     - GDS, whole sign-off run (FAIL, clock slew 150.46 ps)
     - sign-off +1.103
     - 0.000
     - sign-off +0.068
     - 0
     - 0 router, 0 deck
     - 519,320
     - Top: the clock as roots balanced on routed wires
   * - T9
     - ``rds_top``
     - d6e56a6, with P8's views
     - detailed route, stopped in the hold repair
     - +0.176 at global route, -0.325 at extraction
     - -0.410 at extraction
     - +0.125 at extraction
     - 0
     - 0 router
     - 562,440
     - Top: the clock as roots balanced on routed wires
   * - P9
     - ``rds_part``
     - 7ccd0fb
     - GDS, whole sign-off run (PASS)
     - sign-off +1.016
     - 0.000
     - sign-off +0.034
     - 0
     - 0 router, 0 deck
     - 518,995
     - Top: the clock as roots balanced on routed wires
   * - T10
     - ``rds_top``
     - 7ccd0fb, repair stage 91e8bb9
     - GDS, whole sign-off run (FAIL, setup -0.010 on one endpoint, clock slew 154.27 ps)
     - +0.073 at global route (sign-off -0.010)
     - 0.000 (sign-off -0.010)
     - +0.149 at global route (sign-off +0.126)
     - 0
     - 0 router, 0 deck
     - 560,367
     - Top: the clock as roots balanced on routed wires
   * - T11
     - ``rds_top``
     - T10 from its routed database, repair stage 8745027
     - GDS, whole sign-off run (FAIL, the repair's clock net open)
     - sign-off met
     - 0.000
     - met
     - 0
     - 1 open net
     - 560,396
     - Top: the clock as roots balanced on routed wires
   * - P10
     - ``rds_part``
     - 8745027, brought forward to ae4beeb
     - GDS, whole sign-off run (PASS)
     - sign-off +1.016
     - 0.000
     - sign-off +0.034
     - 0
     - 0 router, 0 deck
     - 518,995
     - Top: the clock as roots balanced on routed wires
   * - T12
     - ``rds_top``
     - 8745027, brought forward to ae4beeb
     - GDS, whole sign-off run (PASS)
     - +0.073 at global route (sign-off +0.083)
     - 0.000
     - +0.149 at global route (sign-off +0.125)
     - 0
     - 0 router, 0 deck
     - 560,396
     - Top: the clock as roots balanced on routed wires
   * - P11
     - ``rds_part``
     - 329f6ad; repair stage again at 685bb3b, same database
     - GDS, whole sign-off run (PASS)
     - sign-off +1.006
     - 0.000
     - sign-off +0.050
     - 0
     - 0 router, 0 deck
     - 520,321
     - Top: the clock as roots balanced on routed wires
   * - T13
     - ``rds_top``
     - 329f6ad
     - GDS, sign-off stopped in DRC (FAIL on slack)
     - +0.206 at global route (sign-off -0.042)
     - 0.000 (sign-off -0.042)
     - +0.150 at global route
     - 0
     - 0 router, DRC not finished
     - 543,150
     - Top: the clock as roots balanced on routed wires
   * - P12
     - ``rds_part``
     - 607bf2b
     - GDS, whole sign-off run (PASS)
     - sign-off +1.006
     - 0.000
     - sign-off +0.050
     - 0
     - 0 router, 0 deck
     - 520,321
     - Top: the clock as roots balanced on routed wires
   * - T14
     - ``rds_top``
     - 607bf2b
     - GDS, whole sign-off run (PASS)
     - +0.133 at global route (sign-off +0.379)
     - 0.000
     - +0.148 at global route (sign-off +0.085)
     - 0
     - 0 router, 0 deck
     - 549,536
     - Top: the clock as roots balanced on routed wires
   * - P13
     - ``rds_part``
     - fbc34f8
     - GDS, whole sign-off run (FAIL, one Metal2 spacing error)
     - sign-off +1.010
     - 0.000
     - sign-off +0.051
     - 0
     - 0 router, 1 deck (M2.b)
     - 520,850
     - Spare cells and the routed repair
   * - P13b
     - ``rds_part``
     - P13 from its routed database, repair stage 11a5a80
     - GDS, sign-off's routing, antenna, frozen, LVS and DRC (PASS)
     - +1.009 at the repair's extraction
     - 0.000
     - +0.051 at the repair's extraction
     - 0
     - 0 router, 0 deck
     - 520,850
     - Spare cells and the routed repair
   * - P13c
     - ``rds_part``
     - P13 from its routed database, repair stage 60be3cf
     - GDS, sign-off's routing, antenna and frozen (PASS)
     - +1.009 at the repair's extraction
     - 0.000
     - +0.051 at the repair's extraction
     - 0
     - 0 router
     - 520,850
     - Spare cells and the routed repair
   * - T15
     - ``rds_top``
     - fbc34f8 on P13's views, repair stage 11a5a80
     - GDS, sign-off without its DRC result (LVS stopped on the partition)
     - +0.215 at global route (+0.350 at the repair's extraction)
     - 0.000
     - +0.148 at global route (+0.096 at the repair's extraction)
     - 0
     - 0 router, DRC not finished
     - 546,501
     - Spare cells and the routed repair
   * - P14
     - ``rds_part``
     - 7f97213
     - GDS, whole sign-off run from a clean clone (PASS, and ``--release`` PASS)
     - sign-off +1.010
     - 0.000
     - sign-off +0.051
     - 0
     - 0 router, 0 deck
     - 520,854
     - Release 1.2: the whole run and the release bars
   * - T16
     - ``rds_top``
     - 7f97213 on P14's views
     - GDS, whole sign-off run from a clean clone (PASS, and ``--release`` PASS)
     - +0.215 at global route (sign-off +0.350)
     - 0.000
     - +0.148 at global route (sign-off +0.092)
     - 0
     - 0 router, 0 deck
     - 549,120
     - Release 1.2: the whole run and the release bars
   * - E1 to E4
     - ``rds_part``
     - 85d8bc5 to b4adf4f (development)
     - release 1.3's patch on the 1.2 base, partition sign-off
     - +0.744 (E3)
     - 0.000
     - +0.051 (E3)
     - 0
     - 0 router, 0 deck (E3)
     - 520,854
     - Release 1.3: development of the metal-only patch
   * - P15
     - ``rds_part``
     - b4adf4f on P14's base
     - release 1.3's patch, whole sign-off run from a clean clone (PASS)
     - sign-off +0.744
     - 0.000
     - sign-off +0.051
     - 0
     - 0 router, 0 deck
     - 520,854
     - Release 1.3: the whole run and the release bars
   * - T17
     - ``rds_top``
     - b4adf4f, T16's base with P15's views
     - whole sign-off run from a clean clone (PASS)
     - sign-off +0.350
     - 0.000
     - sign-off +0.092
     - 0
     - 0 router, 0 deck
     - 549,120
     - Release 1.3: the whole run and the release bars
   * - P16
     - ``rds_part``
     - 93c306e (development)
     - release 1.4's RTL and views, sign-off without the bench (electrical FAIL, one bank pin at 0.6065 ns)
     - sign-off +1.015
     - 0.000
     - sign-off +0.051
     - 0
     - 0 router
     - 509,669
     - Release 1.4: the whole run and the release bars
   * - T18
     - ``rds_top``
     - d91d88f on P16's views (development)
     - sign-off without the bench and DRC (antenna FAIL, one net at 253 against 200)
     - sign-off +0.272
     - 0.000
     - sign-off +0.081
     - 0
     - 0 router
     - 549,587
     - Release 1.4: the whole run and the release bars
   * - P17
     - ``rds_part``
     - b6ad120
     - first release run, partition sign-off (PASS)
     - sign-off +1.015
     - 0.000
     - sign-off +0.051
     - 0
     - 0 router
     - 5.0969e+05 (as printed)
     - Release 1.4: the whole run and the release bars
   * - T19
     - ``rds_top``
     - b6ad120 on P17's views
     - first release run, sign-off stopped in DRC (routing, parasitics and LVS FAIL, 7 nets open at upsized cells)
     - not kept (+0.318 after the routed repair)
     - not kept
     - not kept (+0.081 after the routed repair)
     - 0
     - 0 router, deck not run
     - not kept
     - Release 1.4: the whole run and the release bars
   * - P18
     - ``rds_part``
     - cfc8532
     - third release run, partition sign-off (PASS)
     - sign-off +1.015
     - 0.000
     - sign-off +0.051
     - 0
     - 0 router
     - not kept
     - Release 1.4: the whole run and the release bars
   * - T20
     - ``rds_top``
     - cfc8532 on P18's views
     - third release run, stopped in the detailed route (a scratch repeat showed one net open after the routed repair)
     - not run
     - not run
     - not run
     - 0
     - not run
     - not kept
     - Release 1.4: the whole run and the release bars
   * - P19
     - ``rds_part``
     - 213a07c
     - whole sign-off run from a clean clone (PASS)
     - sign-off +1.015
     - 0.000
     - sign-off +0.051
     - 0
     - 0 router, 0 deck
     - 509,699
     - Release 1.4: the whole run and the release bars
   * - T21
     - ``rds_top``
     - 213a07c on P19's views
     - whole sign-off run from a clean clone (PASS)
     - sign-off +0.248
     - 0.000
     - sign-off +0.078
     - 0
     - 0 router, 0 deck
     - 549,451
     - Release 1.4: the whole run and the release bars
