Release 1.3: development of the metal-only patch (runs E1 to E4)
==================================================================

These runs built release 1.3's patch on the partition's 1.2 base in a
working build folder, at eight threads, on the base rebuilt from the
release's commit: the base digest ``ec1f2dace392c2fb…`` was met on the first
try (``scripts/base_digest.py --expect``), and the top's base
``b662a73e14a2c1e5…`` too. Each run is ``make build/eco/rds_part/final.odb``
(about 2.5 minutes), then ``signoff run signoff/rds_part_eco.toml`` with
``--only`` or whole. Release 1.3's whole run is recorded apart.

E1: the first patch, equivalence fails
--------------------------------------

The first patch changed the counter group's decode, the shared strobe and
the load data, and moved 108 pins. The router needed no diode and left no
marker. Sign-off's equivalence failed:

::

    fail registers: 29 of 4778 registers' next states differ from the synthesised netlist:
      chain_out_data[0], chain_out_data[10], ... and 24 more

The differing registers were 13 bits of ``chain_out_data`` and the 16 bits of
counter 5. An evaluation of the netlist's gates over all 256 register
addresses, with the kit's Liberty functions, showed why: synthesis had built
a second claim term with address bits 7 to 5 at zero (``_02024_``), which
selects the chain's read value and gives counter 5 its own strobe. The
patch's claim answered the aliases, but that term did not. E2 takes the full
claim for both, through island 0's ``xor2``.

The same first run also had the frozen check fail on Metal1 with Metal1 in
its list of unchanged layers (``layer/Metal1: 58 changes: _01825_ (Via1_XY
new at 139.68 632.94), ...``): the new Via1 cuts bring Metal1 enclosures,
though no Metal1 wire changes. The list names the layers that must stay, so
it now holds TopVia1 to TopMetal2 only.

E2: equivalence passes, three cells counted as added
----------------------------------------------------

With the claim fixed, equivalence passed (6 of 6 items, 4,778 registers) and
the gate evaluation found no mismatch in the claim, the twelve clock-gate
enables, the counters' load data or the chain's output, for partitions 0
and 3. The whole sign-off run passed every check but two: the goal
``cells_added`` read 3 where no cell was added, and the record check had no
row yet. The three were the islands' ``tiehi`` cells that the patch had
connected. Sign-off's start netlist holds them as ``sg13g2_tiehi spare_0_11
();``, and a cell with no connection there is counted as absent. E3 takes its
constants from tie-high nets of the base beside each island instead.

E3: after the review
--------------------

The review (design review cases 30 to 34) found bits 11, 13 and 2 more
than 500 um from their data registers. E3 moves bit 7 to island 1, bits 2
and 11 to island 0 and bit 6 to island 3, and leaves bit 13 on island 1 at
507 um. It moves 112 pins and changes 77 nets, 26 of them new.

.. list-table::
   :header-rows: 1

   * - Figure
     - E1
     - E2
     - E3
   * - Pins moved, nets changed
     - 108, 73
     - 115, 77
     - 112, 77
   * - Nets with changed wiring
     - 83 (``scripts/repair_reach.py``)
     - 88 (sign-off's ``nets_rerouted``)
     - 81 (sign-off's ``nets_rerouted``)
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0 (``scripts/repair_reach.py``)
     - 3, 0, 0, 0 (sign-off, the tie-high cells)
     - 0, 0, 0, 0 (sign-off)
   * - Fill added, removed, moved (``scripts/repair_reach.py``)
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Layers with a changed shape
     - Metal2 to Metal5, Via1 to Via4
     - Metal2 to Metal5, Via1 to Via4
     - Metal2 to Metal5, Via1 to Via4
   * - Equivalence with the resynthesised patched RTL
     - fails on 29 registers
     - passes
     - passes
   * - Worst setup through a changed net, slow corner (ns)
     - not measured
     - +0.751
     - +0.744
   * - Worst hold through a changed net, fast corner (ns)
     - not measured
     - +0.169
     - +0.169

The whole sign-off run on E3 gave ``SIGNOFF PASS rds_part_eco: 30 passed;
not applicable: rebuilt, levels, faults, record``, with setup +0.744 ns and
hold +0.051 ns, the frozen check 11 of 11 items and the goals 6 of 6. Its
bench held the workload run alone, as the 1.2 partition's does, and the
mutant check then left four mutants of the alias logic alive
(``rds_part_regs.sv`` lines 137, 138 and 154), though it passed its bar.

E4: the partition's bench gets every run
----------------------------------------

The partition's design file for release 1.3 now lists the same twelve runs as
the top's, so that its mutants meet the overflow_clear run. The mutants of
the alias logic were then all caught (survivors: ``rds_mapper.sv:116`` and
``rds_sort_chain.sv:40``, both of the base). Gatesim failed on the
overflow_clear run from every start, before the design is reached:

::

    fail synth/test=overflow_clear: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
      ERROR: bench: the marked increments give partition 0 OVERFLOW_0_3 f835, counters.hex f834

The bench's prediction of the counts reads a value that gatesim starts at
random, where the RTL runs start it at zero. The bench is corrected in its
own patch.

Checks of the stage and the test
--------------------------------

The stage's own checks were each seen to fail on a bad patch. A patch line
that names the wrong net for a pin stops the stage (``metal_eco: spare_1_6/S
is on spare_1_tie_2, the patch expects spare_1_tie_0``), and one that moves a
tie-off's last load stops it too (``metal_eco: net spare_0_tie_2 has 1
drivers and 0 loads``). ``make test-eco-on-base`` runs the overflow_clear run
on release 1.2's RTL and passes only if it fails there with status ADDRESS;
given the patched RTL in its place, it reported ``test-eco-on-base: FAIL, the
run did not fail on release 1.2's RTL``.
