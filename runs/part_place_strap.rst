Partition placement: the part_id strap
======================================

Run P1 placed ``rds_part`` from the first complete RTL (synthesis 13,902
cells) and missed setup at the slow corner. The flow's placement summary
read::

  stage 4_place
  cells 19246
  cell_area_um2 428084
  utilisation_pct 53.3
  setup_wns_ns -1.481
  setup_tns_ns -6.420

The failing paths started at the ``part_id[1]`` input and ended in the
result buffer's ``entry_store`` and ``entry_pt`` registers. The strap fed the
unload selection of the result buffer with no register, so the path carried
the partition's 3.0 ns input budget in front of the region select. The path
report of P1 was overwritten by the next run, so only its summary is quoted.

The strap is now registered at the port (``partition`` in ``rds_part``),
which also keeps the plan's rule that every partition port meets a flop. P2
placed the same RTL with that change.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Cell area (um2)
   * - P1
     - work tree before 1818516
     - -1.481
     - -6.420
     - 428,084
   * - P2
     - 865154c
     - +0.280
     - 0.000
     - 427,498

Hold, routing and the clock tree were not part of these runs.
