Arjuno-RDS interface
====================

This document gives what is seen at the ports and registers of ``rds_top``
and ``rds_part``, fully enough to verify the design from. Cycle numbers count
from window cycle 0 of an event, the cycle in which its earliest header is at
the ``rx`` pins. Function and timing are described in the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - west
     - Core clock, 133.6 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - 
     - west
     - Ring clock, 20 MHz at most
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - Ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - west
     - Ring words in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - west
     - Ring words out, data zero while valid is low
   * - ``rxJ_valid``, ``rxJ_data`` (J = 0 to 11)
     - in
     - 1, 34
     - ``core_clk``
     - north
     - Layer-1 link J, in link order west to east
   * - ``tx0_valid``, ``tx0_data``, ``tx1_valid``, ``tx1_data``
     - out
     - 1, 66
     - ``core_clk``
     - south, centre
     - Output links
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - static
     - west
     - Scan shift enable and scan mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - 
     - west
     - Scan chains, bits 0 to 7 on ``core_clk`` through a head and a return register at the west end, bit 8 on ``ring_clk``

Every top input is registered at the first edge. Every output comes from a
register.

Partition ports
---------------

The top drives every partition input from a flop, and every partition output
is captured by a flop in the top. Inside the partition every port but
``core_clk``, ``core_rst_n``, ``part_id`` and scan is likewise driven or
captured by a flop. The cycles below are those at the partition pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - north, centre
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - north
     - Raw core reset, synchronised inside
   * - ``part_id``
     - in
     - 2
     - north
     - Strap: partition number p
   * - ``lnk_valid``
     - in
     - 3
     - north
     - Bit j: an object of link j is on ``lnk_object[32j+31:32j]``
   * - ``lnk_object``
     - in
     - 96
     - north
     - Object payloads of links 3p to 3p+2
   * - ``lnk_end``
     - in
     - 1
     - north
     - The window of slot ``lnk_end_slot`` has ended, verdicts on ``lnk_verdict``
   * - ``lnk_verdict``
     - in
     - 3
     - north
     - Bit j: 1 commits link j's frame, 0 drops it
   * - ``lnk_end_slot``
     - in
     - 2
     - north
     - Slot of the verdicts
   * - ``evt_window``
     - in
     - 1
     - north
     - A window starts, objects from now on belong to slot ``evt_slot``, and the running counts are cleared
   * - ``evt_slot``
     - in
     - 2
     - north
     - Slot of the window that starts
   * - ``evt_apply``
     - in
     - 1
     - north
     - Copy the shadow boundaries into the active set
   * - ``evt_read``
     - in
     - 1
     - north
     - Start the read schedule of slot ``evt_read_slot``
   * - ``evt_read_slot``
     - in
     - 2
     - north
     - Slot to read
   * - ``res_valid``
     - out
     - 1
     - south
     - High for the 4N unload cycles of an event
   * - ``res_word``
     - out
     - 32
     - south
     - Object, or zero for an empty rank
   * - ``res_rank``
     - out
     - 4
     - south
     - Rank 0 to N-1 within the quarter
   * - ``res_slot``
     - out
     - 2
     - south
     - Slot of the event
   * - ``chain_in_valid``, ``chain_in_write``, ``chain_in_address``, ``chain_in_data``, ``chain_in_status``
     - in
     - 1, 1, 12, 16, 2
     - west
     - Register chain from the previous node
   * - ``chain_out_valid``, ``chain_out_write``, ``chain_out_address``, ``chain_out_data``, ``chain_out_status``
     - out
     - 1, 1, 12, 16, 2
     - east
     - Register chain to the next node
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - north
     - Scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - west, east
     - Scan chains 0 to 7

.. list-table:: Partition port timing for an event whose window starts in cycle 0
   :header-rows: 1

   * - Cycle
     - At the partition pins
   * - 4
     - ``evt_window`` with the event's slot, and ``evt_apply`` when an apply is pending
   * - t + 4
     - An object that was at the ``rx`` pins in cycle t, for t = 1 to 58
   * - 63
     - ``lnk_end`` with ``lnk_end_slot`` = the event's slot and the three verdicts
   * - 64
     - ``evt_read`` with ``evt_read_slot`` = the event's slot
   * - 120 to 167
     - ``res_valid`` high. In cycle 120 + qN + k the word is rank k of region (p + q) mod 4

``lnk_end`` of one window always comes before the first object of the next
window, and ``evt_window`` of a window always before its first object. An
``evt_apply`` outside a window start is sent when an apply is requested while
the timer is unlocked. The partition takes no action on any input while its
own reset is asserted.

Register chain
--------------

The chain carries one access at a time from the bridge through the top node
(node 0) and partitions 0 to 3 (nodes 1 to 4) and back to the bridge. Each
node registers the chain once, and a partition node also registers it at its
input pins, so that every partition port meets a flop. A node that owns the
address claims the access: for a read it replaces the data with the
register's value, for a write it writes the data, and in both cases it sets
the status to DONE.

An access runs in the core cycle in which its node claims it, and a rule that
names the cycle of a write counts that cycle in window cycles at the ``rx``
pins. The top node claims an access in the core cycle that ends at the fifth
``core_clk`` edge (the sixth if the synchroniser's first stage misses an edge)
after the ``ring_clk`` edge that follows the one that samples the request's
word 2. The node of partition p claims it 2p + 2 cycles after the top node.

.. list-table:: Chain fields
   :header-rows: 1

   * - Field
     - Meaning
   * - ``valid``
     - An access is in this stage
   * - ``write``
     - 1 for a write, 0 for a read
   * - ``address``
     - [11:8] node, [7:0] register
   * - ``data``
     - Write data, or read data once claimed
   * - ``status``
     - 2'b00 unclaimed, 2'b01 done, 2'b10 refused

A node passes an access with status refused unchanged and writes nothing.
The top node refuses a write to a partition's shadow boundary (nodes 1 to 4,
registers 0x00 to 0x02) while an apply is pending. An access that comes back
unclaimed is answered with the address status.

Registers
---------

Registers are 16 bits on the ring. Unused bits read zero and are ignored on
write. A write to a read-only register is claimed and has no effect. The
Release column gives the release in which a register first appears. Release
1.3 adds the read-and-clear overflow registers, built in the metal and via
layers of release 1.2, and an access to 0x30 to 0x3B of a partition node in an
earlier release comes back unclaimed (status ADDRESS).

.. list-table:: Top node (node 0)
   :header-rows: 1

   * - Register
     - Name
     - Access
     - Reset
     - Bits
     - Release
   * - 0x00
     - STATUS
     - RO
     - 0
     - [0] timer locked, [1] apply pending
     - 1.0
   * - 0x01
     - COMMAND
     - WO, reads 0
     - 0
     - [0] re-lock request, [1] apply request. Writing 1 starts the action
     - 1.0
   * - 0x02
     - LINK_MASK
     - RW
     - 0
     - [11:0] bit j masks link j
     - 1.0
   * - 0x03
     - RANKS
     - RO
     - N
     - [3:0] N
     - 1.0
   * - 0x40 + 8j + c
     - ERRORS_j_c
     - RW
     - 0
     - [7:0] count of drop cause c (0 to 7) on link j (0 to 11), saturating at 255. A write loads the value
     - 1.0

.. list-table:: Partition node (node 1 + p)
   :header-rows: 1

   * - Register
     - Name
     - Access
     - Reset
     - Bits
     - Release
   * - 0x00, 0x01, 0x02
     - BOUNDARY0 to 2
     - RW
     - 0x180, 0x000, 0x080
     - [8:0] shadow eta boundary, two's complement (reset -128, 0, +128)
     - 1.0
   * - 0x03, 0x04, 0x05
     - ACTIVE0 to 2
     - RO
     - as above
     - [8:0] active eta boundary
     - 1.0
   * - 0x10 + 4j + r
     - OVERFLOW_j_r
     - RW
     - 0
     - [15:0] objects lost beyond the twelfth for link j (0 to 2) and region r, saturating at 0xFFFF. A write loads the value
     - 1.0
   * - 0x30 + 4j + r
     - OVERFLOW_CLR_j_r
     - RW, read clears
     - 0
     - [15:0] the count of OVERFLOW_j_r. A read returns the count and leaves the counter at 0. A write loads the value, exactly as a write to OVERFLOW_j_r
     - 1.3

Link j of the partition node is top-level link 3p + j. Reads of the boundary
registers return the nine bits in [8:0] and zero above.

OVERFLOW_j_r and OVERFLOW_CLR_j_r are two addresses of one counter. Reading
OVERFLOW_j_r and then writing 0 to it loses every increment that lands
between the two accesses, about one ring round trip. A read of
OVERFLOW_CLR_j_r returns the count and clears it in the same core cycle, the
cycle in which the node claims the access, one cycle after the partition's
input register takes it. Only an increment in that one cycle is lost.
Addresses 0x3C to 0x3F stay free and answer ADDRESS. A request answered BUSY, RESET,
REFUSED or ADDRESS was not run and clears nothing.

Ring packets
------------

A packet is three valid words in consecutive ``ring_clk`` cycles. Between
packets the ring may be idle for any number of cycles or not at all. A
packet that is cut short (valid low before its third word) is passed on as
far as it came if it was passing, and dropped if the bridge took it. A request
for this chip that is answered in place (BUSY or RESET) is passed on as that
answer, as far as it came.

.. list-table:: Packet words
   :header-rows: 1

   * - Word
     - Bits
   * - 0
     - [15:14] kind (2'b00 read, 2'b01 write, 2'b10 answer, 2'b11 passed unchanged), [13:8] hop count, [7:4] status, [3:0] zero
   * - 1
     - [15:12] node, [11:8] zero, [7:0] register
   * - 2
     - Write data, or read data in an answer

.. list-table:: Answer status
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - OK
     - The access was run. A read answer carries the value
   * - 1
     - BUSY
     - Another access was outstanding or its answer was still leaving. Not run
   * - 2
     - RESET
     - The core was in reset, or its reset asserted while the access was held. Not run
   * - 3
     - REFUSED
     - A boundary write while an apply is pending. Not run
   * - 4
     - ADDRESS
     - No register at that address. Not run

An answer has kind 2'b10, hop count zero, the status, word 1 of the request
and, in word 2, the read value for a read that was run and the request's word
2 otherwise. An answer that the bridge makes for a request it cannot take
(busy or reset) replaces the request in place, with the same delay as a
passing packet. An answer to an access that was run is sent as soon as the
ring is between packets.

Words leave ``ring_out`` in the order in which they arrive, one a cycle,
each two ``ring_clk`` cycles after it arrives or, while an answer or earlier
words hold ``ring_out``, as soon after that as ``ring_out`` is free. An answer
goes out whole between two packets, and the idle cycle that ends a packet cut
short is kept as a gap. A request for this chip is taken only when no access
is outstanding, no answer is waiting or leaving, the FIFO is empty and the
core is out of reset. The bridge decides on a request's word 0. A request
whose word 0 is on ``ring_in`` before the answer's word 1 is on ``ring_out``
is answered BUSY, and from that cycle on the answer no longer counts as
leaving.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Top bank write and read of one word
     - Never happens. Output reading starts 3N + 1 cycles after the first unload write. The wrapper asserts it in every run
   * - Partition bank write and read
     - Always different slots, never one word
   * - Overflow counter write and increment in one cycle
     - The write wins, the increment is lost
   * - OVERFLOW_CLR_j_r read and an increment of that counter in one cycle
     - The read returns the count without the increment, and the counter is left at 0. The increment is lost, as for a write
   * - OVERFLOW_CLR_j_r read and an increment in the cycle before or after
     - An increment in the cycle before is in the value read. One in the cycle after counts from 0, so the counter reads 1
   * - OVERFLOW_CLR_j_r read of a counter at 0xFFFF
     - Returns 0xFFFF and leaves 0. The counter counts again from the next increment
   * - OVERFLOW_CLR_j_r read or write answered BUSY or RESET
     - Not run. The counter keeps its count, apart from a core reset, which clears every counter
   * - Ring reset while an OVERFLOW_CLR_j_r read is held
     - The answer is lost. If the access reached the core it ran, so the counter is cleared and its count can no longer be read. Otherwise the counter keeps its count
   * - Core reset while an OVERFLOW_CLR_j_r access is held
     - The access is dropped and answered with status RESET. The core reset clears every counter, so the count is lost with or without the access
   * - Error counter write near an increment
     - Never in one cycle. A write that lands before the counter's increment (up to 18 cycles after the window ends) is incremented, a later one stands
   * - LINK_MASK write while a window is open
     - The receivers take the new mask from the cycle after the write. A link masked before its window ends commits zero and counts nothing for that window. A link unmasked in a window is checked from the cycle after the write, as though no word had arrived before it
   * - Re-lock request in the last cycle of a window
     - That window finishes with its verdicts and is read and sent. An earlier request abandons it
   * - Apply pending at a re-lock
     - Stays pending and is carried out at the start of the window that the locking header opens
   * - Counter at its maximum and an increment
     - Stays at the maximum
   * - Shadow boundary write and ``evt_apply`` in one cycle
     - Cannot happen, because writes are refused while an apply is pending and an apply is carried out at once when the timer is unlocked
   * - Apply request while an apply is pending
     - Stays pending, one copy at the next window start
   * - Apply request while the timer is unlocked
     - All partitions copy within a few cycles, before any later access is answered
   * - Shadow boundary write while an apply is pending
     - Refused, status REFUSED, no partition changes. At the specified clocks the next ring access reaches the core about 65 core cycles after the apply request, after the window start that carries the apply out, so the refusal is not seen at the ports at the rated clocks
   * - Ring request for this chip while an access is outstanding or an answer is leaving
     - Answered in place with status BUSY
   * - Ring request for this chip while the core is in reset
     - Answered with status RESET. The ring side sees the reset through a synchroniser, so a request that arrives in the first two ``ring_clk`` cycles after ``core_rst_n`` falls may be taken first and then answered RESET separately. Requests are answered RESET until the ring side has seen the release through the same synchroniser, which takes up to three ``ring_clk`` cycles after ``core_rst_n`` rises, and up to five cycles after it falls for a reset shorter than two ``ring_clk`` cycles
   * - Core reset while an access is held
     - The access is dropped and answered with status RESET. No core register changes
   * - Ring reset while an access is held
     - The answer is lost. The access runs intact or not at all
   * - Answer ready while a packet is passing
     - The answer waits for the end of the packet. Words arriving meanwhile follow it from the FIFO
   * - Re-lock request while a window is open
     - The window is abandoned without a verdict, earlier events complete. The timer notes no header at the ``rx`` pins before window cycle 120 of the last event whose window closed, so the new lock's first window never writes a slot, record or top bank word that an earlier event still reads
   * - Re-lock request written in the cycle in which the locking header is at the ``rx`` pins
     - The re-lock wins. That header is neither noted nor locked to, and the timer notes the next header that it sees
   * - Re-lock or apply in one COMMAND write
     - Both actions are taken, the re-lock first
   * - Headers of several links in one cycle while the timer is unlocked
     - The lowest-numbered unmasked link's header counts
   * - Two objects of one region in one cycle at a chain
     - Never happens, by the read schedule
   * - Objects of equal pT at a chain
     - The earlier arrival keeps the higher rank. The arrival order per region is in the specification's table
   * - An object of pT equal to an entry's
     - Goes after that entry
