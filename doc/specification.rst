Arjuno-RDS specification
========================

Arjuno-RDS is the regional distributor and sorter of the collider trigger
ASIC. It receives the objects of one collision event on 12 layer-1 links,
assigns them to 16 detector regions, keeps the N objects of highest pT in
each region and sends the 16N survivors on two output links in a fixed
geometric order. A new event arrives every 60 cycles of the 133.6 MHz core
clock, and every event leaves with the same latency of 162 cycles. N is 12.

The design is built in IHP SG13G2 (kit ``ihp-sg13g2``) and closed at the slow
corner (1.08 V, 125 C) with 5% on-chip variation. Hold is also closed at the
fast corner.

The ports, registers and the exact outcome of every conflict are given in the
interface specification. This document gives the function, the timing, the
memories, the clocks and resets, the floorplan and the budgets.

Structure
---------

The design has two levels. The top level ``rds_top`` holds the link
receivers, the event timer, the configuration ring bridge, four reorder banks
and two output framers. It places four copies of the hardened partition
``rds_part`` (``u_part0`` to ``u_part3``). Partition p serves input links 3p
to 3p+2 and the four regions of phi sector p, which are its four eta slices.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Level
     - Copies
     - Work
   * - ``rds_link_rx``
     - top
     - 12
     - Registers the link, checks the frame and gives a verdict in every window
   * - ``rds_event_timer``
     - top
     - 1
     - Locks to the events, opens a 60-cycle window per event, starts the reads
   * - ``rds_mapper``
     - part
     - 3 per partition
     - Finds each object's region and writes it to its link's bank
   * - ``rds_scheduler``
     - part
     - 1 per partition
     - Reads the previous event in four 12-cycle phases
   * - ``rds_sort_chain``
     - part
     - 4 per partition
     - Insertion sort that keeps the top N by pT
   * - ``rds_result_buffer``
     - part
     - 1 per partition
     - Holds the four finished lists and unloads them to the top
   * - ``rds_reorder``
     - top
     - 1
     - Writes the lists into four banks by eta slice and reads them in output order
   * - ``rds_tx_framer``
     - top
     - 2
     - Builds the 66-bit output frames
   * - ``rds_ring_bridge``
     - top
     - 1
     - Takes ring requests for this chip and runs them on the core clock
   * - ``rds_top_regs``, ``rds_part_regs``
     - both
     - 1 per level copy
     - Configuration registers and counters on the register chain

SRAMs, clock gates and synchronisers sit behind the wrappers ``rds_sram_2p``,
``rds_clock_gate``, ``rds_sync`` and ``rds_reset_sync``. Constants are in the
package ``rds_pkg``.

Input links
-----------

Each link carries 34-bit words with a valid bit and no back-pressure. Bits
[33:32] code the word.

.. list-table:: Link words
   :header-rows: 1

   * - Code
     - Word
     - Payload [31:0]
   * - 2'b10
     - Header
     - [31:20] event number, [19:16] link number, [15:6] ignored, [5:0] object count
   * - 2'b00
     - Object
     - [31:22] pT (unsigned), [21:13] eta (two's complement), [12:4] phi, [3:0] type
   * - 2'b01
     - Trailer
     - [31:16] ignored, [15:0] CRC-16
   * - 2'b11
     - Not used
     - Any such word is a format error

A frame is one header, up to 52 objects and one trailer, in that order. Words
of a frame need not be consecutive. The CRC-16 uses the polynomial 0x1021 with
initial value 0xFFFF, no reflection and no final inversion. It covers the
32-bit payloads of the header and of every object, each word most significant
bit first.

Event timing
------------

After a core reset or a re-lock request, the event timer is unlocked. It
watches the headers of the unmasked links only. It notes the event number of
the first header seen, and then locks to the first header whose event number
is one more (modulo 4096). That header's cycle is cycle 0 of the first window.
The noted number is kept until the timer locks or is asked to re-lock.
From there a window opens every 60 cycles, and the timer keeps the full
12-bit event number of each window. When headers of several links arrive in
one cycle, the lowest-numbered link's header counts.

Cycles in this document count from cycle 0 of an event's window, which is
the cycle in which the event's earliest header is at the ``rx`` pins. A link's
header must be at the pins in window cycles 0 to 3, and its trailer by window
cycle 59. The slot of an event is its event number modulo 4, and it is the
slot field of every bank address.

While the timer is unlocked the receivers ignore every word and give no
verdict, and no event is processed. A re-lock request abandons the window in
progress. Its frames get no verdict and the event is never output. Every event
whose window had closed before the request is read and sent as usual.

A closed event still uses its slot after its window ends. Its bank reads run
to window cycle 113, the framers take its event number and flags in cycle
161, and its output reads the top banks up to cycle 207. The first window of
a new lock can take the same slot, so the timer notes no header for 60 cycles
after each window end. After a re-lock request the first header that the
timer can note is at the ``rx`` pins in window cycle 120 of the last event
whose window closed, and the new lock's first window starts in that event's
window cycle 121 or later. Earlier headers are neither noted nor locked to.
The timer leaves lock only by a re-lock request or a core reset. A core
reset ends the hold at once, since it clears every event in flight.

Frame checks
------------

Each receiver checks its link in every window and gives a verdict at the end
of the window: the frame is committed, or it is dropped whole with exactly one
cause. The first fault seen decides the cause, and the receiver ignores the
rest of that window.

.. list-table:: Drop causes
   :header-rows: 1

   * - Index
     - Cause
     - Condition
   * - 0
     - CRC
     - The trailer's CRC differs from the CRC over header and objects
   * - 1
     - COUNT
     - At the trailer, the objects received differ from the header's count
   * - 2
     - LONG
     - The header's count is over 52 (seen at the trailer), or a 53rd object arrives
   * - 3
     - LATE
     - The first word of the window is a header in window cycle 4 or later
   * - 4
     - TRUNCATED
     - A header was accepted and no trailer followed by window cycle 59
   * - 5
     - MISSING
     - No word at all arrived on the link in the window
   * - 6
     - IDENTITY
     - The header's event number differs from the window's, or its link number from the port's
   * - 7
     - FORMAT
     - An object or trailer before the header, a second header, or a word with code 2'b11

At the trailer the checks are made in the order LONG, COUNT, CRC. A fault
seen in window cycle 59, such as a 53rd object, decides the cause ahead of
TRUNCATED. Words after
the trailer in the same window are ignored. A header in window cycle 4 or
later is LATE whatever its event and link numbers. A frame that runs past the end of
its window is TRUNCATED, and its remaining words fall into the next window,
where they are a FORMAT error unless a header comes first.

Objects are passed to the partition as they arrive, before the verdict. A
dropped frame commits zero objects, so its objects are never read. The 53rd
object of a frame is not passed on, and neither is an object in window cycle
59, whose frame can have no trailer in the window. Every
window of a masked link is dropped without a cause. Its words are ignored, and
the timer ignores its headers.

Each cause is counted per link in an 8-bit saturating counter. The counters
are incremented one link a cycle in the 18 cycles after the window ends. A masked link
counts nothing. The event's error flags (bit j set when link j's frame was
dropped with a cause) travel with the event's slot to the output trailer.

Partition write side
--------------------

A partition receives its three links' objects and the verdicts, each link
with its own mapper and bank. The mapper finds the region from the three eta
boundaries b0, b1 and b2 of the active set, as the number of boundaries that
are at most the object's eta:

  region = (eta >= b0) + (eta >= b1) + (eta >= b2)

with signed comparisons. Link j of a partition writes the i-th object of
region r in the event to its own bank at address {slot, r, i} (bits [7:6],
[5:4] and [3:0]), for i = 0 to 11. A thirteenth or later object of one link
and region is not written, and the link's and region's 16-bit overflow
counter counts it when it arrives, whatever the frame's verdict.

The counts of written objects are kept per link and region while the window
runs. At the verdict they are committed to the event's slot, or zero is
committed when the frame is dropped, and the running counts are cleared. They
are also cleared at every window start, because a window abandoned by a
re-lock ends without a verdict. The
committed counts are kept per slot, so the next event's verdicts never change
the counts of the event being read.

Read schedule and sorting
-------------------------

The read schedule of an event starts in window cycle 66. In phase f (0 to 3,
12 cycles each) bank j reads region (f + j) mod 4 at entries 0 to 11, one
entry a cycle. A read is valid only below the committed count of its slot,
link and region. Each region therefore receives at most one object per cycle,
and no region is read by two banks in one phase.

.. list-table:: Arrival order at the chains (link of the partition, phase by phase)
   :header-rows: 1

   * - Region
     - Phase 0
     - Phase 1
     - Phase 2
     - Phase 3
   * - 0
     - link 0
     - none
     - link 2
     - link 1
   * - 1
     - link 1
     - link 0
     - none
     - link 2
   * - 2
     - link 2
     - link 1
     - link 0
     - none
   * - 3
     - none
     - link 2
     - link 1
     - link 0

Within a link the objects arrive in the order in which they came on the link.

A sort chain holds N entries in descending pT, each an object with a valid
bit. A new object goes ahead of the first entry whose pT is strictly lower,
or ahead of the first empty entry. Lower entries shift down and the last one
falls off. Equal pT therefore keeps the order of arrival at the chain. The
chains are cleared when an event's reads begin.

Each insertion is a one-cycle recurrence. The new pT is compared with every
entry, and the results set every entry's shift in the same cycle, so the loop
is not pipelined. The new-object register is duplicated so that each copy
drives a few entries.

After the last insertion the four chains are copied into the result buffer in
one cycle. The partition then unloads in four quarters of N cycles. In quarter
q partition p sends region (p + q) mod 4, ranks 0 to N-1, one word per cycle.
An empty rank is sent as a zero word. The partition learns p from the strap
input ``part_id``.

Reorder and output
------------------

Top bank r holds eta slice r of all four partitions, at address {slot, p,
rank} (bits [7:6], [5:4] and [3:0]). In quarter q it stores the word from
partition (r - q) mod 4, so every bank takes exactly one write per cycle.
Output cycle c = pN + k (c = 0 to 4N-1) reads {slot, p, k} from all four banks
at once.

Partition 0 sends slice 3 in its last quarter, and bank 3 needs those words
first. Output reading therefore starts 3N + 1 cycles after the first unload
word is written, so that no bank reads and writes one word in one cycle. The
bank wrapper asserts that its two ports never address one word in one cycle.

``tx0`` carries slices 0 and 1 and ``tx1`` slices 2 and 3, with the lower
slice in bits [31:0]. An output frame is one control header, 4N data words and
one control trailer, 50 words in 60 cycles at N = 12. ``txK_valid`` is high
for exactly these words, and ``txK_data`` is zero while it is low.

.. list-table:: Output words
   :header-rows: 1

   * - Word
     - [65:64]
     - [63:0]
   * - Header
     - 2'b10
     - [63:56] 8'h1E, [55:44] event number, [43:40] output link (0 or 1), [39:36] N, [35:0] zero
   * - Data
     - 2'b01
     - [63:32] upper slice's word, [31:0] lower slice's word
   * - Trailer
     - 2'b10
     - [63:56] 8'hE1, [55:44] event number, [43:32] error flags of links 11 to 0, [31:16] zero, [15:0] CRC-16

The trailer's CRC-16 (0x1021, initial 0xFFFF) covers the 64-bit payloads of
the frame's data words, most significant bit first. Data word c carries rank
k of region (slice) r of phi sector p, with c = pN + k.

Latency budget
--------------

The table counts cycles from window cycle 0 at N = 12, for the first header
at the pins in cycle 0. Each row names where the word is in that cycle.

.. list-table:: Latency of one event
   :header-rows: 1

   * - Cycle
     - Point
   * - 0
     - Earliest header at the ``rx`` pins
   * - 1
     - Header in the receiver's input register, reported to the timer
   * - 2
     - Header in the timer's input register, lock decided at the timer
   * - 3
     - Header in the receiver's check register, window timing from the timer's copy beside the receiver group
   * - 4
     - ``evt_window`` at the partition ports. An object at the pins in cycle t is at the partition ports in cycle t + 4
   * - 59
     - Last trailer at the pins, at the latest
   * - 63
     - ``lnk_end`` and the verdicts at the partition ports
   * - 64
     - ``evt_read`` at the partition ports, counts committed at the end of the cycle
   * - 66 to 113
     - Bank read addresses presented, four phases of 12
   * - 116
     - Last insertion (read data register, then new-object register, then the chain)
   * - 117
     - Chains copied into the result buffer at the end of the cycle
   * - 120 to 167
     - ``res_`` words at the partition ports, four quarters of 12
   * - 121, 122
     - Two ``res_`` pipeline stages in the top
   * - 123
     - First unload word in the bank write register, written at the end of the cycle
   * - 160
     - First output read address presented (3N + 1 = 37 cycles after 123)
   * - 162
     - Output header at the ``tx`` pins
   * - 163 to 210
     - Data words at the ``tx`` pins
   * - 211
     - Output trailer at the ``tx`` pins

The latency is 162 cycles against the limit of 170. The plan had 160. The
two stages in cycles 2 and 3 were added after the first placement of the top,
where the lock decision crossed the die twice in one cycle (from a receiver's
input register through the timer to the window timing of every receiver
group) and missed by 2.85 ns. Eight spare cycles remain for pipeline stages on
the long wires between partitions, banks and framers. Any stage added later
must be entered in this table.

Configuration ring
------------------

The external ring enters and leaves at the west end on ``ring_clk`` as 16-bit
words with a valid bit. A packet is three consecutive valid words. Packets are
addressed by hop count: a request whose hop count is zero on arrival is for
this chip, and any other request is passed on with its hop count decreased by
one. Answers pass unchanged. The interface specification gives the packet
format and the register map.

``rds_ring_bridge`` takes a request for this chip, holds the packet and passes
the access to the core clock by a four-phase level handshake with held data.
Both handshake lines idle low, which is their reset value, and after its own
reset each side waits until it sees the other side's line low before it
starts. The held request and answer data registers have no reset and are
loaded only while their handshake is idle, so that a reset of one side never
changes data that the other side is about to read.

The access travels a core-clock register chain through ``rds_top_regs`` and
partitions 0 to 3 and back to the bridge, which returns the answer in place of
the held packet. Only one access is outstanding. A request for this chip that
arrives meanwhile is passed on as an answer with a busy status.

The bridge sends an answer only between packets. Words that arrive while an
answer is sent are stored in a bypass FIFO one packet long and follow it, so
no passing packet loses a word or is interleaved with the answer. No new
access is taken until the FIFO has drained.

The top node holds per-link error counters, the timer's lock state and
re-lock request, N (read only), the link mask and the boundary apply request.
Each partition node holds three eta boundaries, written into shadow registers,
and twelve 16-bit saturating overflow counters. From release 1.3 each counter
has a second address at which a read returns the count and clears it in the
same cycle, so that a monitor loses no increment between a read and a
clearing write. A write to the apply request
makes all four partitions copy their shadow boundaries together at the next
window start, so an event never sees a partly written or mixed set. While the
timer is unlocked the apply is carried out at once. While an apply is pending,
a write to a shadow boundary is refused with a refused status. When a counter
write or a clearing read meets an increment in the same cycle, the write or
the clear wins.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Where
   * - ``core_clk``
     - 7.485 ns (133.6 MHz, 10/3 of the bunch-crossing clock)
     - 0.25 / 0.05 ns
     - Everything but the ring side of the bridge
   * - ``ring_clk``
     - 50 ns or more (20 MHz at most), asynchronous
     - 1.0 / 0.05 ns
     - Ring side of ``rds_ring_bridge``, top level only

The clocks are asynchronous. Their only crossings are the request and
acknowledge of the bridge's handshake, each with its held data, and the core
reset flag described below. There is no divided clock.

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through ``rds_reset_sync`` after two edges of their clock. Each
partition synchronises ``core_rst_n`` itself. Partitions act only on event
strobes from the top, and the top sends its first strobe at least five cycles
after its own release (evt_window of a lock to a header in the fourth cycle
after core_rst_n rises). A one-cycle difference between the levels' releases
is therefore harmless.

A core reset alone clears all core state, including the timer's lock, the
configuration registers and the counters. The links are ignored while it is
asserted and until the timer has locked again. The output links stay idle
(valid low, data zero) until a whole event has passed through. The ring keeps
running: passing packets pass, and a request for this chip is answered at once
with the reset status. An access that the bridge holds when the core reset
asserts is dropped and answered with the reset status.

The reset synchronisers release two edges after the reset pin rises. A word
at the ``rx`` pins in the first two cycles after ``core_rst_n`` rises is
ignored, and from the third cycle on words are seen. Likewise a word on
``ring_in`` in the first two ``ring_clk`` cycles after ``ring_rst_n`` rises is
lost, and from the third cycle on words are taken.

A core reset can be shorter than a ``ring_clk`` period. The ring side
therefore records each assertion of ``core_rst_n`` in a flag that the reset
pin sets asynchronously and that the ring side clears, through a synchroniser,
only after it has dropped its request and answered with the reset status.

A ring reset alone clears the ring side of the bridge, drops the access that
it holds and leaves the core registers and the data path untouched. Words on
``ring_in`` during a ring reset are lost and ``ring_out`` is idle. An access
that had reached the core side before the ring reset completes intact on the
core side, and its answer is lost. An access that had not reached it is never
run. No access is ever run with partly cleared data.

The modes are ``func`` (``scan_en`` = 0, ``scan_mode`` = 0) and ``shift``
(both 1, both clocks at 50 ns). Every flop is a scan flop. There are eight
chains on ``core_clk``, each running through a top segment and then partitions
0 to 3, and one chain on ``ring_clk`` at the top (``scan_in[8]`` to
``scan_out[8]``). A chain never changes clock domain, so no lock-up latch is
needed, and no chain ends on a synchroniser's first stage.

Two registers of each core chain stand in the RTL at the west end, both
reset by the core reset. The head register (``scan_head``) loads ``scan_in``
and drives partition 0's scan inputs, and the top segment ends on its scan
input. The return register drives ``scan_out`` and takes partition 3's scan
output on its scan input, and on its data input while ``scan_mode`` is high.
Outside scan mode it holds 0, because the partitions' chain ends carry link
data that can be unknown after reset. The 6 mm return from partition 3 then
has a whole clock cycle, where the 3.8 ns output budget alone missed by 1.2
ns, and partition 0's scan inputs come from the same register in the RTL and
in the netlist. Each core chain is therefore one register longer at each end
than its flops in the top segment and the partitions. Clock gates are
``sg13g2_slgcp_1`` with the test enable driven by ``scan_en``. With
``scan_mode`` high the reset synchronisers pass the reset pin straight
through.

Memories
--------

All 16 memories are ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 by 136.97 um,
with all signal pins on the bottom edge on Metal2 and supply pins on Metal4.
Each partition has three (one per link) and the top has four (one per eta
slice). Port A writes and port B reads. ``A_DLY`` and ``B_DLY`` are tied high,
the BIST inputs are tied inactive and the bit masks are tied to all ones.

.. list-table:: Bank address maps
   :header-rows: 1

   * - Bank
     - [7:6]
     - [5:4]
     - [3:0]
   * - Partition link bank
     - slot
     - region
     - arrival index 0 to 11
   * - Top slice bank
     - slot
     - partition
     - rank 0 to N-1

In a partition bank a write and a read never meet on one address, because
they always use different slots: event E is written in window cycles 5 to 64
while event E-1 is read in window cycles 6 to 53 of event E. After a re-lock
the timer's hold (Event timing) keeps a new lock's writes after the last
closed event's reads, even in the same slot. In a top bank they would meet
without the output start rule.

The read clock-to-output is 5.3 to 5.5 ns at the slow corner. Read data
therefore goes straight into a register beside the macro with no logic in
between, which leaves about 1.2 ns for the wire and the setup.

Floorplan
---------

The die is 1,280 um high, a height that never changes. Its length is set at
RTL freeze so that each partition's standard cells and macros fill 52% of its
core, and it never grows after that. The length is 200 + 4 partition widths +
3 channels of 30 + 60 um.

The RTL is frozen (see RTL freeze). With the frozen RTL the partition's
standard cells and three banks fill 52.2% of a 900 um high core that is
1,515.84 um wide at the floorplan, the width that the first synthesis set.
The die is therefore 200 + 4 x 1,515.84 + 90 + 60 = 6,413.36 um long and
1,280 um high, 8,209,101 um2 with a ratio of 5.0, and it never grows.

From south to north there are three bands. The south band (0 to 270 um)
holds the four top banks in one row on the south edge, mirrored so their pins
face north, two west and two east of a 200 um gap at the die centre. The gap
holds the output framers and the ``tx`` pins. The partition band (270 to
1,170 um) holds the four partitions, each 900 um high, west to east in order,
with 30 um channels between them. The north band (1,170 to 1,280 um) holds the
link receivers, each under its own pins and above its partition. The west end
(0 to 200 um in x) holds the clock entry, the reset synchronisers, the ring
bridge and the test pins. A 60 um east end beyond partition 3 turns the
register chain and the scan chains back to the west, with their repeaters and
hold buffers in the north or south band. The return register counts in the
ring's latency.

In each partition the three banks stack at the east side, aligned to the top,
with their pins facing south and at least 60 um of pin channel below each.
The mapper sits at the north-west, the scheduler beside the bank pins, and
the chains and result buffer in the south half next to the ``res_`` pins.
Banks block Metal1 to Metal4 and a partition routes only up to Metal5, so no
partition pin is placed over a bank. Register-chain and scan pins sit at equal
heights on the west and east edges, so the channels carry them straight
across.

.. list-table:: Layers
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid layers
   * - ``rds_part``
     - Metal1 to Metal5
     - Metal5 and TopMetal1, with Metal5 straps across the banks' Metal4 supply pins
   * - ``rds_top``
     - Metal1 to TopMetal1
     - TopMetal1 and TopMetal2, joined to the partitions' TopMetal1 pins from TopMetal2

Top-level east-west wiring stays in the bands. Top signals cross a partition
only on TopMetal1 between its straps.

Clock distribution
------------------

``core_clk`` enters on the west edge at the north corner. Each clock pin
drives one buffer beside it, so that the pin presents one cell's input to
the driving cell. A trunk of clock
buffers (drive 16, one every 1,000 um) runs east in the north band at
y = 1,225 um to the partition array's centre and splits twice, with equal
lengths, to the four partitions' clock pins at their north centres. Every
buffer of the trunk is placed by the flow at a computed point, so each wire is
a short straight run between two buffers, and the trunk's nets are routed with
double width and spacing. A branch runs down the centre channel to the south
band and then east and west along the band, and another runs from the clock
pin down the west end.

The top's registers hang on roots, one for each region: the north band above
each partition, the east end, each occupied quarter of the south band and the
west end. A root stands at the end of its region's branch, at the
partition's branch end for the north regions. Below the root buffer there are
two buffers beside it, one for the region's free-running registers and one for
its clock gates' inputs, and the tree builder makes a tree below each, and
below each gate, with at most eight sinks a leaf within 60 um. A register
that the tree builder leaves on a net among clock buffers gets a leaf buffer
of its own, so that it sees as many stages as its neighbours. A clock gate
stands at the centre of its own registers. A gate whose registers lie in more
than one region is cloned in each of them, with the same enables, and each
register then joins the clone whose registers' centre lies nearest, so that a
register near a region's edge stays with its neighbours. Before the tree builder runs, the flow
clusters the registers of every tree net into leaves of at most eight within
60 um, each leaf buffer at its registers' centre, and the builder builds the
tree above those leaves. The builder clusters only nets of more than 200
sinks, and on the smaller region nets it left registers on leaf wires of up
to 850 um. The top node's
registers and gates within 500 um of its others hang on the root of the
region that holds most of them (south_0), so that its paths share the tree
down to that root.

The delay that brings a region to the partitions' registers is made of
buffers of drive 4 (0.15 ns each at the slow corner), not of wire. A chain
common to the region stands at the root, ahead of the root buffer. A shorter
one stands beside the free-running buffer, and one beside each gate, so each
group of registers is set on its own. The groups are balanced only there: in
two passes at the placement estimate, then on routed wires, and last on the
extracted wires. The clock-tree stage routes globally, measures each group's
mean arrival at the slow corner, moves the groups more than 0.08 ns (half a
buffer) off the target and routes the changed nets again, until no group
moves or for at most three passes. The routed repair extracts the routed
database and moves the groups more than 0.08 ns off the target once more. A
region whose groups all miss the same way moves at its common chain first.
The target is the partitions' register arrival: the latency at their clock
pins in the same session, taken midway between the early and the late
arrival as the registers' latencies are, plus the insertion delay that the
current partition's slow view gives. The view measures it with the SDC's
driving cell on ``core_clk`` cleared and the clock entering at the trunk's
slew at the pin, 0.08 ns. Each bank gets a buffer of its own, fed from the
free-running net whose arrival comes nearest 0.6 ns ahead of the registers'
mean. Its arrival is then set to 0.6 ns ahead of the target, within half a
buffer, by delay buffers ahead of the bank's buffer, at the placement
estimate and in each routed pass, on the latency midway between early and
late as for the registers.

Inside a partition the tree builder clusters the registers in leaves of at
most eight, and the clock-tree stage delays the leaves that come early on
routed wires. The routed repair then delays each leaf whose first register
comes more than 0.24 ns ahead of the partition's latest register on the
extracted wires, by buffers of drive 16 (0.09 ns each) ahead of its driver,
and brings none past the latest register. This keeps the partition's own
share within 0.3 ns with the few picoseconds that the top's context adds.

.. list-table:: Clock delay budget at the slow corner
   :header-rows: 1

   * - Item
     - Budget
     - Basis
   * - Trunk to the partitions' pins
     - 2.5 ns
     - 5.65 mm of trunk in six to seven stages, 2.178 ns at global route and 2.070 ns at extraction (run T14)
   * - Insertion inside a partition
     - 2.3 ns mean, 0.3 ns skew
     - the partition's slow view, 1.860 ns from 1.793 to 2.008 ns (run P12)
   * - Top's groups
     - the partitions' mean, 0.3 ns skew
     - chains at the roots, gap within 0.08 ns
   * - Latest register
     - 5.1 ns
     - 2.5 + 2.3 + 0.3, the top's share above the partitions' mean

Over all registers of both levels the skew target is 0.6 ns, shared as 0.3 ns
inside a partition and 0.3 ns between the top's branches. The latter counts
every top register and each partition's mean arrival. The insertion delay
target is 5.1 ns, and it is met by the budget above, not by leaving groups
unbalanced. Both are judged on the trees' own delays, without the timing
derates, by the flat clock check over both levels' netlists and extraction. Port budgets count from the mean clock arrival at the port
registers, so they do not limit the insertion delay.

The clock-tree stage writes the latency of every group at its root from
global route (``5_cts_roots.rpt``) and the clock's structure, which
``flow/clock_picture.py`` draws.

Spare cells
-----------

Both levels carry spare cells, so that a late change of function can be made
in the metal and via layers alone, on a base whose cells and places stay as
released. Spares stand in islands, each with the same mix, and the mix builds
a small control change from approved cells only.

.. list-table:: Spare island
   :header-rows: 1

   * - Cell
     - Per island
     - Use
   * - ``sg13g2_nand2_1``
     - 2
     - decode, enables
   * - ``sg13g2_nor2_1``
     - 2
     - decode, enables
   * - ``sg13g2_a21oi_1``
     - 1
     - read multiplexer, set and clear terms
   * - ``sg13g2_o21ai_1``
     - 1
     - read multiplexer, set and clear terms
   * - ``sg13g2_mux2_1``
     - 1
     - write enable of a register bit
   * - ``sg13g2_xor2_1``
     - 1
     - address compare, parity
   * - ``sg13g2_inv_2``
     - 2
     - polarity, drive
   * - ``sg13g2_buf_2``
     - 1
     - drive, repair
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - constants of the new logic
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold on a new scan hop or a short new path
   * - ``sg13g2_antennanp``
     - 2
     - antenna diode for a long new net
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - register bit with reset and scan

The count is sized from a register-decode change of the partition node,
the most likely late change. A new four-bit control register at a free
address needs an address compare of eight bits (about eight gates), a write
strobe, four write-enable multiplexers, four flops and about four gates into
the read multiplexer, so about 20 gates and 4 flops. The partition carries
twice that: 8 islands, which give 88 gates, 8 flops, 8 delay cells, 16 tie
cells and 16 diodes, 136 spares with 32 tie-offs. The top carries 11 islands
(121 gates and 11 flops, 187 spares with 44 tie-offs), since its node,
receivers and timer are spread over the bands. The spares are less than 1%
of each level's logic cells, and with their tie-offs 0.14% of the
partition's core area. Utilisation figures give the logic and the spares
apart, and the partition's 52% is the logic's.

.. list-table:: Spare islands
   :header-rows: 1

   * - Level
     - Islands
     - Regions
     - Largest distance from a logic cell to a spare of each type
   * - ``rds_part``
     - 8
     - the whole core, which puts them in the logic beside the banks and the sort chains
     - 500 um
   * - ``rds_top``
     - 11
     - one in the north band above each partition, four along the south band, one in the east end and two in the west end
     - 1,000 um

The islands are placed by ``flow/spares.tcl`` after global placement and
scan stitching. The logic cells of each region are clustered around as many
centres as the region has islands, first by their mean and then by the
middle of each cluster's Manhattan extent, which lowers the largest distance
to an island. Each island is placed at the logic cell nearest its centre, so
an island never lands on a macro. The east end's cells still sit over
partition 3 after global placement, so its island is placed at the end's
middle. Detailed
placement then legalises the islands with the rest, and from there on they
keep their places, because the routed repair locks every cell it does not
add or resize. Spares are named ``spare_<island>_<index>``, their tie-offs
``spare_<island>_tieoff_<index>``, and the tie nets
``spare_<island>_tie_<index>``. The mix and the counts are kept in
``flow/spares.json``, which the placement and the report read.

Every input of a spare is tied low by a tie-off of its own island that drives
at most seven inputs, within the kit's fanout limit of eight, and every output
is left open. The diodes' pins are left open too. The gates and tie-offs are set dont_touch, so that no repair
sizes, moves or removes them. The flops are not, because a dont_touch sink
stops the tree builder. A spare flop's clock pin joins the clock port's net at
placement, so the tree builder clusters and balances it with the registers of
its region, and it needs no clock change when it is used. At the top, the
flop of the northern west-end island is on ``ring_clk`` for a change in the
ring side of the bridge, and every other spare flop is on ``core_clk``. Its reset, data,
scan data and scan enable are tied low, so it is held in reset with its
output at 0 and toggles nothing but its clock pin. It is on no scan chain.

An ECO takes the nearest free spare of each type it needs, moves its inputs
from the tie net to the new logic's nets and connects its output. A spare
flop used as a register gets its reset from the reset net of the registers
it joins, and it enters the scan chain of its nearest neighbour: it is placed
between two adjacent registers of that chain (the first one's ``Q`` to its
``SCD``, its ``Q`` to the second one's ``SCD``), and its ``SCE`` joins the
scan enable net. The island's delay cell goes into the new hop if its hold
needs it. The shift check then covers it with the rest of the chain, and the
project's scan checks pass a spare flop off the chains only while its data,
scan and reset pins are on its island's tie nets.
A long new net that breaks the antenna rule gets a jumper to a higher metal
or one of its island's diodes, never a new cell. Only the changed nets are
routed (see Routed repair), so cells, places and fill stay, and sign-off's
frozen check with the released routed database as its start confirms a
metal-only change. The ECO's sign-off then times every new path at both
corners like any other.

``scripts/spare_report.py`` (``make spare-report``) reports each level's spares
from its final layout: the count by type, free and used, and for each type
the largest distance from any logic cell to the nearest free spare of that
type. It fails when the free and used spares of a type do not add up to the
count placed, when a type has no free spare left, when a distance is over the
level's limit, or when a free spare's input is not tied (a flop's clock pin
must be on a clock instead).

Routed repair
-------------

Each level's routed database gets one last repair at sign-off's extraction
(``flow/eco.tcl``, stage ``7_eco``). It extracts the routed wires, scales
them to sign-off's capacitance at each corner, balances the clock groups
(top) or the early leaves (partition) on the extracted wires, buffers any
clock pin whose slew is over 0.17 ns at the slow corner, and repairs setup
and then hold. A bank input pin whose slew is over 0.5 ns at the slow corner
gets a buffer just outside the bank's edge beside it, since the banks allow
0.595 ns there and 0.38 ns at the fast corner, and the router can take a data
net round its bank to the pins on the far edge. Every cell that it neither adds nor resizes is locked while the
new and resized cells are legalised, so no other cell moves.

The repair routes only the nets whose pins changed or moved, the nets of a
cell resized in place (its pins keep their ids but not their shapes), and any
net that the router must take up with them. Every other net keeps its wires,
so a small repair changes only the shapes of its own nets. Two causes stopped
this before, and each is met at its cause. First, the off-grid jog error
(DRT-1010) comes from the extraction, not from the router: the extraction
orders every wire into connected paths, and where a jog ends with a zero
extension on a pin off the 0.48 um track grid (the banks' pins stand 0.51 um
apart), the reordered path reads to the router as one diagonal segment. The
stage therefore copies every routed wire before extracting and puts the
router's own wires back on the held nets before routing. Second, the router
rips up nets in its way and may leave them open (DRT-0206). Every held net is
therefore given to the router as special wiring, its exact boxes and the
router's patches with its guides removed, which the router never takes up,
and gets its own wire and guides back once the changed nets are routed. A net with a shape within 1 um of a new,
moved or resized cell stays an ordinary routed net, so that the router can
move it where it covers a pin. The stage clears the pins' stored access
points before each routing, since the router crashes writing back those of
special nets. Antenna diodes that the new wires need are legalised with every
other cell locked, since a held net cannot follow a moved pin.

Fill is still taken out everywhere and placed again, so Metal1 and the base
layers change wherever fill moved, though no signal wire does. A metal-only
ECO must keep the fill where no new cell stands.

Sign-off's frozen check, with the level's routed database before the repair
(``7_route.odb``) as its start, counts the cells added, resized and removed
and the nets rerouted. ``scripts/repair_reach.py`` (``make repair-reach``)
compares the same two databases through their DEFs and gives the cells and
fill added, removed, resized and moved, the nets whose wiring changed, and
the metal and via layers on which any wire, via or patch changed. The stage margins check shows that no endpoint that
meets the global-route margin fails once routed.

Release base
~~~~~~~~~~~~

A release's routed databases are the start of the next metal-only change.
They are not kept in the repository: they are rebuilt from the release's
commit by ``make rds_part rds_top THREADS=8`` in an empty build folder, since
every stage repeats exactly at a fixed thread count. Each stage's key holds
the thread count and the versions of OpenROAD and Yosys, so a build folder
made with other threads or tools is not taken for the release's. The start
of an ECO is ``build/rds_part/final.odb`` and ``build/rds_top/final.odb`` of
that build, named the base of each level, with ``final.def`` beside each for
the scratch session that holds the other nets. The release's run record
gives each level's base digest, a hash of every cell's name, master, place
and orientation in ``final.def`` made by ``scripts/base_digest.py``. An ECO
first checks the rebuilt base against it (``--expect``) and stops on a
difference. The ECO's sign-off names the base as its frozen start, and its
equivalence check names the resynthesised netlist. The base of release 1.4
is that of its whole run, whose record gives the digests.

Release 1.3 built the read-and-clear overflow aliases (interface
specification, Registers) as a metal-only change on release 1.2's partition.
From release 1.4 they are in the RTL, and both levels are laid out from it.
That change, its stage ``flow/metal_eco.tcl`` and its sign-off
configurations stay in ``eco/`` outside the build, and run at commit 2ed0fae
(``make signoff`` there). The run record "Release 1.3: the whole run and
the release bars" describes the patch, its spares and its layers.

Budgets
-------

.. list-table:: Budgets
   :header-rows: 1

   * - Item
     - Budget
   * - Partition cells
     - 13,978 at synthesis, 20,307 placed, 22,995 routed (run P12), at N = 12, the largest value allowed. The first estimate was 16,000
   * - Top's own cells
     - 15,183 at synthesis, 21,830 placed, 26,090 routed (run T14). The first estimate was 12,000 (receivers 6,600, framers 1,800, reorder 1,200, ring 1,200, pipeline stages 800), see Sizing
   * - Partition utilisation
     - 52%, channels at most 30 um
   * - Static IR drop
     - 2.5% per rail, shared as 1.5% in the partition and 1.0% at the top
   * - Throughput
     - One event per 60 cycles
   * - Latency
     - 170 cycles, planned 160, built 162

Every path is timed at the slow corner with scan flops, clock gates, 5% OCV
and 0.25 ns of uncertainty. Three paths bind. The sort loop runs from an entry
flop through a 10-bit compare, the entry's select logic and a 33-bit mux back
to a flop, with the new object broadcast to N entries. Each chain is kept in
one placement cluster. The SRAM read path is covered under Memories. Long
wires are covered by registered partition ports and the counted pipeline
stages.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port but the clock, the reset, the straps and scan is driven
or captured by a flop inside the partition, and the top's flop on the other
side is placed within about 300 um of the pin. Of the 7.235 ns left after the
setup uncertainty, the partition gets 3.0 ns of input delay and 3.0 ns of
output delay, counted from the mean clock arrival. Outside, 3.0 ns covers the
top flop's clock-to-output (about 0.5 ns at the slow corner), 300 um of
buffered wire and the 0.3 ns of skew between the levels, with margin. Inside,
4.2 ns covers an input buffer, the wire to the port register and its setup.
The minimum delays are zero, so that hold inside the partition is closed for
a top flop right at the pin.

Wire RC
~~~~~~~

Every stage of the flow times its wires with one RC table in
``flow/layer_rc.tcl``, fitted by least squares over every routed net of the
partition against its own nominal extraction. ``scripts/rc_fit.py`` writes the
file (``make rc-fit``) and judges it (``make rc-check``), and you should not
edit it by hand. The table below was fitted from run P7. A layer or cut that
the partition routes too little on keeps the platform's figure (Metal1) or the
technology LEF's (TopMetal1, TopMetal2 and their vias). Before global route
the flow estimates each net on its Steiner tree with the figures of the last
two rows.

.. list-table:: Wire RC at nominal extraction, run P7
   :header-rows: 1

   * - Layer or via
     - Resistance
     - Capacitance (fF/um)
     - Source
   * - Metal1
     - 8.546 ohm/um
     - 1.0e-7
     - platform
   * - Metal2
     - 0.4365 ohm/um
     - 0.1557
     - fitted, 503,829 um
   * - Metal3
     - 0.4406 ohm/um
     - 0.1779
     - fitted, 858,962 um
   * - Metal4
     - 0.4365 ohm/um
     - 0.1733
     - fitted, 83,186 um
   * - Metal5
     - 0.4396 ohm/um
     - 0.1487
     - fitted, 217,048 um
   * - TopMetal1
     - 0.0128 ohm/um
     - 0.1109
     - technology LEF
   * - TopMetal2
     - 0.0073 ohm/um
     - 0.0901
     - technology LEF
   * - Via1
     - 20.07 ohm
     -
     - fitted, 73,521 cuts
   * - Via2
     - 20.09 ohm
     -
     - fitted, 74,072 cuts
   * - Via3
     - 20.13 ohm
     -
     - fitted, 3,803 cuts
   * - Via4
     - 20.06 ohm
     -
     - fitted, 1,827 cuts
   * - TopVia1
     - 4.0 ohm
     -
     - technology LEF
   * - TopVia2
     - 2.2 ohm
     -
     - technology LEF
   * - Signal net, a Steiner micron
     - 1.235 ohm/um
     - 0.1716
     - fitted over 21,718 nets
   * - Clock net, a Steiner micron
     - 1.252 ohm/um
     - 0.1749
     - fitted over 1,765 nets

The placement estimate of wire capacitance must be within 10% of extraction on
90% of the nets longer than 200 um. With this table it is on 50.6% of the
partition's 2,032 such nets (run P7), so the requirement is not met. Coupling
to neighbouring nets is about half of a long net's capacitance and depends on
which tracks beside it are taken, which neither the Steiner length nor the
global route's use of each GCell predicts within 10%.

Stage margins
~~~~~~~~~~~~~

From the clock tree on, every stage times the wires at sign-off's corner
figures, 1.12 times the kit's nominal capacitance at the slow corner and 0.88
times at the fast one. Placement times the nominal figures at the slow corner
with ideal clocks.

Each stage has two setup figures. The written margin is the slack that an
endpoint needs at that stage to meet setup once routed and extracted, and
the stage margins check holds every endpoint of both levels to it in both
modes. The repair margin is what the stage's timing repair aims for. An
endpoint between the two can still fail once routed, so you should look at
its path before you sign the stage off. The flow's settings hold the repair
margins. The written ones are kept apart, where only the check reads them,
so changing them reruns no stage.

.. list-table:: Margins by stage
   :header-rows: 1

   * - Stage
     - Setup, written
     - Setup, repair
     - Hold, repair
     - Slew and capacitance
   * - Placement
     - 2.45 ns
     - none
     - none
     - the Liberty limits
   * - Clock tree
     - 0.55 ns
     - 0.1 ns
     - 0.08 ns
     - the Liberty limits
   * - Global route
     - 0.7 ns
     - 0.2 ns
     - 0.08 ns, 0.15 ns at the top
     - 40%
   * - Routed top
     - none
     - kept
     - 0.05 ns
     - kept

The written margins come from the endpoint dumps of runs P7 and T7. A flow
run writes every endpoint's setup slack at the slow corner, in both modes, at
placement, after the tree, at global route and once routed. The routed
figures are timed on the extraction at sign-off's slow-corner capacitance and
give sign-off's worst slack (+0.839 ns in P7, +0.074 ns in T7). An
endpoint's loss is its slack at the stage minus its routed slack. An endpoint
is near critical when its slack is under 1.0 ns at the stage or once routed.
Each written margin is the largest loss of a near-critical endpoint over both
levels and both modes, rounded up to 0.05 ns.

.. list-table:: Setup slack lost by routing, functional mode (runs P7 and T7)
   :header-rows: 1

   * - Stage
     - Median loss, P7 / T7
     - 99th percentile, P7 / T7
     - Largest near critical, P7 / T7
     - Written margin
   * - Placement
     - 0.238 / 0.295 ns
     - 1.424 / 1.922 ns
     - 2.292 / 2.431 ns
     - 2.45 ns
   * - Clock tree
     - 0.008 / 0.005 ns
     - 0.495 / 0.731 ns
     - 0.299 / 0.519 ns
     - 0.55 ns
   * - Global route
     - -0.027 / -0.020 ns
     - 0.075 / 0.453 ns
     - 0.252 / 0.669 ns
     - 0.7 ns

Shift mode has no near-critical endpoint, and its losses are close to those
of the functional mode. Clock-gate enables set the placement margin.
Placement times them with ideal clocks, so the insertion delay that the tree
puts below a gate comes off its enable check once the clocks propagate. The
top's report gate went from +2.664 ns at placement to +0.233 ns once routed.
Other near-critical endpoints lost at most 1.498 ns from placement. After the
tree the largest loss was again at a gate enable, 0.519 ns at
``u_rx1.u_frame_gate``, and 0.442 ns at a register. From global route it was
0.669 ns (``u_top_regs.report_cause[6]``, +1.622 ns to +0.953 ns).

Nothing fails once routed in P7 or T7, so these runs meet any written
margin. The figures come from one run of each level, and the margins should
be derived again when a run's losses grow past them, which the check notes.
The repair margins of 0.1 ns after the tree and 0.2 ns at global route were
set from the worst path alone (runs P7 and T6) and are kept.

P7 and T7 predate the global-route stage keeping its routes. Their
global-route stages were run again from the frozen clock-tree databases,
which gave the same databases and reports (+0.738 ns and +0.081 ns), and the
dumps read those routes. The worst slack of every placement, tree and
global-route dump equals that of its stage report, and the routed dumps give
sign-off's.

Placement carries no repair margin. A placement whose setup slack is above
-0.5 ns goes on to the tree, because the tree and its repair move slack both
ways: the top went from -0.470 ns at placement to met (run T7). Hold moved
the other way at the top, from +0.148 ns at global route to -0.152 ns after
routing at sign-off's extraction, before the hold repair (run T7), because
the long clock taps route differently from their estimates. The routed top
therefore gets a last hold repair at sign-off's own extraction, with a
0.05 ns margin, since there the flow and sign-off read the same figure.
Slew and capacitance keep 40% at global route, since 20% left 20 pins over
the limit after extraction (run P5).

RTL freeze
~~~~~~~~~~

The RTL is frozen from commit a2e20cd on. The last changes before the freeze
came from the first full pass of both levels: the scan head and return
registers at the west end, the timer's noted-event select, which ran 0.357 ns
short at the top's global route, and the return registers' hold outside scan
mode, which the four-state check called for. From the freeze on, an RTL change
needs a reason from a report, a review or a failing test, named in its
commit, and the die length under Floorplan stays as it is.

One change was made after the freeze, for a failing test. The top node's unit
bench showed a boundary write in the cycle after an apply request passed on
unrefused, against the rule of Configuration ring, because the timer's
pending flag rises only in the third cycle after the node takes the request.
The node now counts the apply as pending from the cycle after the request:
two registers and a gate at the top, none in the partition.

Sizing
~~~~~~

N is planned at 12, and the architects accept 8 to 12. It is chosen after the
first synthesis to come nearest 16,000 cells per partition. The first
synthesis of the partition at N = 12 gave 13,905 cells (12,912 without
buffers and ties), so N stays at 12, the largest value allowed and the one
nearest the budget. The Budgets table therefore gives the cell counts of both
levels as built at N = 12, in place of the first estimates.

The placed and routed counts are well above the synthesised ones (runs P7
and T7). The floorplan gives every tied pin a tie cell of its own (4,844 in
the partition and 4,257 at the top), and placement, the clock tree and hold
repair add buffers, among them 1,060 hold buffers in the partition's
clock-tree stage and 2,289 in the top's.

The top's own logic is 15,180 cells at synthesis in run T7 (15,183 with the
change after the freeze), against the 12,000 of the first estimate. Synthesis flattens the top, so its statistics have no
split by unit. The split below comes from a synthesis of the same RTL with
the flow's script and settings but without flattening. It comes to 16,660
cells, more than the flattened 15,180, because no logic is shared or removed
across unit boundaries.

.. list-table:: Top's own cells by unit
   :header-rows: 1

   * - Unit
     - First estimate
     - Synthesised without flattening
   * - Link receivers (12)
     - 6,600
     - 8,307
   * - Output framers (2)
     - 1,800
     - 1,656
   * - Reorder, with the two ``res_`` stages
     - 2,000 (reorder 1,200, pipeline stages 800)
     - 1,283
   * - Ring bridge and top node
     - 1,200
     - 3,646 (bridge 608, top node 3,038)
   * - Event timer
     - none
     - 1,695
   * - Registers of ``rds_top`` itself and the core reset synchroniser
     - none
     - 73
   * - Total
     - 11,600, and 400 not assigned
     - 16,660

Three units take more than their estimate. The top node holds the 96 error
counters (768 flops) with their walk and read multiplexer, which the ring's
line did not include, and it alone comes to 3,038 cells. The receivers are
1,707 cells over their line, and 864 of those are the registers of the two
stages on the lock path (see Latency budget), whose other 156 registers sit
at the timer. The event timer had no line of its own. Most of its 1,695
cells are the registered event numbers of the twelve links with a compare
and an increment each, the lowest-link select, and a copy of the window
timing and strobes for each receiver group and partition. Synthesis keeps
every register of the top, so these copies are not merged. The framers and
the reorder with its stages come in under their lines.
