Partition placement: the register chain inputs
==============================================

After P2 the worst paths of ``rds_part`` ran from the register chain's input
pins into the overflow counters, with 0.28 ns to spare::

  Startpoint: chain_in_status[0] (input port clocked by core_clk)
  Endpoint: u_regs.counter[132]$_DFF_PN0_
              0.280   slack (MET)

The chain node decoded the access straight from the pins, behind the 3.0 ns
input budget. The margin would not survive the clock tree and routing, since
setup at global route reads about 0.6 ns worse on this kit. A register stage
was added at the chain's input pins, so that every partition port meets a
flop and the decode has a whole cycle. The access latency of the chain is not
specified cycle by cycle, so nothing outside the partition changes.

P3 placed the result. The worst path is now the registered strap into the
result buffer::

  Startpoint: partition[0]$_DFF_P_
  Endpoint: u_result_buffer.entry_pt[5]$_DFF_P_
              1.129   slack (MET)

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Cell area (um2)
     - Utilisation
   * - P2
     - 865154c
     - +0.280
     - 0.000
     - 427,498
     - 53.2%
   * - P3
     - df4634e
     - +1.129
     - 0.000
     - 427,211
     - 53.2%

Timing is from placement with ideal clocks at the slow corner, with scan
flops, clock gates, 5% derates and 0.25 ns of uncertainty. Hold was not
checked in these runs.
