Mikulov-SSC interface
=====================

This is what the block shows at its ports and registers. Function, timing of
the context loop and the number formats are in *Mikulov-SSC specification*.

Ports
-----

Every input is registered at the clock edge on which it arrives, and no input
reaches an output in the same cycle. Every output leaves from a flop, except
``sym_data`` and ``sym_index``, which pass one AND-OR select level from the
output buffer's ring registers, driven by registered pointers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - core clock, 160 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core domain reset, active low
   * - ``smp_valid``
     - in
     - 1
     - core
     - west
     - sample valid
   * - ``smp_slot``
     - in
     - 4
     - core
     - west
     - antenna slot tag
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - core
     - west
     - sample, signed
   * - ``sym_valid``
     - out
     - 1
     - core
     - east
     - combined symbol valid
   * - ``sym_ready``
     - in
     - 1
     - core
     - east
     - decoder ready
   * - ``sym_data``
     - out
     - 16
     - core
     - east
     - combined soft symbol, signed
   * - ``sym_index``
     - out
     - 16
     - core
     - east
     - symbol index k
   * - ``reg_clk``
     - in
     - 1
     - 
     - north
     - register clock, 80 MHz, synchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - register domain reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - 
     - 
     - reg
     - north
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - 
     - 
     - reg
     - north
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - 
     - 
     - reg
     - north
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - 
     - 
     - reg
     - north
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - 
     - 
     - reg
     - north
     - read data channel
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - scan test mode (reset synchronizers bypassed)
   * - ``scan_en``
     - in
     - 1
     - core
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - core
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - core
     - south
     - scan chain outputs (low in the RTL)
   * - ``bist_en``
     - in
     - 1
     - core
     - south
     - memory BIST request
   * - ``bist_done``
     - out
     - 1
     - core
     - south
     - memory BIST finished
   * - ``bist_fail``
     - out
     - 1
     - core
     - south
     - memory BIST found a fault (valid with ``bist_done``)

AXI4-Lite
---------

The slave has no AWPROT or ARPROT. Addresses are byte addresses and the low
two bits are ignored. Write strobes select bytes. In DROPPED a 1 readmits its
antenna only in a byte whose strobe is set, and a counter clears whole when
the strobe of any byte that it occupies is set (for OVERRUN_LO and OVERRUN_HI,
each antenna's own byte). A write to SHIFTS or to a NOMINAL register counts as
such whatever its strobes. A read of an address that holds no register returns
0 with OKAY, and a write to it is ignored with OKAY.
Responses are OKAY (0) or SLVERR (2) as in *Resets* of the specification.

The slave handles one transfer at a time. When a write (AWVALID and WVALID)
and a read (ARVALID) are both waiting in the same cycle, the write is taken
first, so a read of the register being written returns the new value. AW and W
may arrive in either order or together; the slave takes them together.

A write or read that the slave accepts at a register clock edge is performed
in the core domain at the next core clock edge, half a register cycle later.
Every field of a written register changes at that one edge, so RUN,
WEIGHT_HOLD and ANT_ENABLE of one CONTROL write take effect together. A read
returns the value that the register holds in the core cycle that ends at that
edge. The slave raises BVALID or RVALID only after it, so a host that has the
write response knows that the write is in effect. A transfer that meets a
reset of either domain is performed whole or not at all, as *Resets* in the
specification describes. There is no atomicity across registers.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4D530208
     - [7:0] context count (8); [15:8] register map version (2); [31:16]
       block code 0x4D53
   * - 0x004
     - CONTROL
     - RW
     - 0x0000FF00
     - [0] RUN; [1] WEIGHT_HOLD (from release 1.4, reads 0 before);
       [15:8] ANT_ENABLE
   * - 0x008
     - SHIFTS
     - RW
     - 0x08050204
     - [3:0] SOFT_SHIFT; [9:8] COMB_SHIFT; [19:16] MOM_LOG2; [27:24]
       WEIGHT_SHIFT
   * - 0x00C
     - CARRIER_NOMINAL
     - RW
     - 0
     - [23:0] carrier frequency word per sample
   * - 0x010
     - SUBCARRIER_NOMINAL
     - RW
     - 0x200000
     - [23:0] subcarrier frequency word (8 samples per cycle)
   * - 0x014
     - SYMBOL_NOMINAL
     - RW
     - 0x200000
     - [23:0] symbol frequency word (8 samples per symbol)
   * - 0x018
     - LOOP_GAINS
     - RW
     - 0x00706060 (release 1.0: 0x00A8C6B5)
     - [3:0] C_KP; [7:4] C_KI; [11:8] S_KP; [15:12] S_KI; [19:16] Y_KP;
       [23:20] Y_KI (right shifts)
   * - 0x01C
     - TIMEOUT
     - RW
     - 0x0400
     - [15:0] gap slots before an antenna is dropped; 0 disables
   * - 0x040 + 4a
     - INDEX_OFFSET[a]
     - RW
     - 0
     - [15:0] signed offset added to antenna a's symbol count (a = 0 to 7)
   * - 0x080
     - STATUS
     - RO
     - 0
     - [0] LOCKED; [15:8] ACTIVE. LOCKED rises at the edge that ends the
       lock cycle and falls at the edge after the one at which RUN falls.
       ACTIVE changes with ANT_ENABLE and DROPPED
   * - 0x084
     - DROPPED
     - RW1C
     - 0
     - [7:0] antenna dropped by the timeout; write 1 to readmit. A drop is
       set at the edge that ends cycle t+8 of the slot that made it
   * - 0x088
     - DISCARD_COUNT
     - RO, write clears
     - 0
     - [15:0] valid samples discarded for their tag, each counted at the
       edge that ends cycle t+2 of its slot
   * - 0x08C
     - GAP_COUNT
     - RO, write clears
     - 0
     - [15:0] slots without an accepted sample while locked, each counted
       at the edge that ends cycle t+2 of the slot
   * - 0x090
     - LOST_COUNT
     - RO, write clears
     - 0
     - [15:0] indices that the overflow rule steps over, whether or not a
       FIFO held them, each counted at the edge after the one at which k
       steps over it
   * - 0x094
     - RESYNC_COUNT
     - RO, write clears
     - 0
     - [7:0] slot counter resynchronizations, each counted at the edge that
       ends cycle t+2 of the fourth mismatching sample's slot
   * - 0x098
     - LATE_COUNT
     - RO, write clears
     - 0
     - [15:0] symbols dropped at a FIFO write for an index behind k or not
       past the antenna's last index, or because the FIFO held 256 words,
       each counted at the edge that ends cycle t+10 of the slot that dumped
       it
   * - 0x0A0
     - OVERRUN_LO
     - RO, write clears
     - 0
     - OVERRUN_COUNT of antennas 0 to 3, one byte each, antenna 0 in [7:0].
       An overrun is counted at the edge that ends cycle t+9 of its slot,
       here and in OVERRUN_HI
   * - 0x0A4
     - OVERRUN_HI
     - RO, write clears
     - 0
     - OVERRUN_COUNT of antennas 4 to 7
   * - 0x0C0 + 4a
     - WEIGHT[a]
     - RO
     - 16
     - [5:0] antenna a's current combining weight, which changes at the
       edge that ends cycle T+11 of the estimate that writes it
       (specification, *SNR estimator*)
   * - 0x0E0
     - READ_INDEX
     - RO
     - 0
     - [15:0] read index k, which steps at the edge that ends the cycle in
       which the alignment acts
   * - 0x0E4
     - OUT_LEVEL
     - RO
     - 0
     - [9:0] results in the output buffer not yet taken by the decoder,
       the one presented on ``sym_*`` included. A result enters the count at
       the edge that writes it into the buffer, and a transfer leaves it at
       the edge after the one that takes it
   * - 0x0F0
     - BIST_STATUS
     - RO
     - 0
     - [0] DONE; [1] FAIL; [25:16] per-macro fail bits (FIFO 0 to 7, then
       output macros 0 and 1), [N+17:16] at N contexts. DONE rises with
       ``bist_done``, each fail bit is its collar's sticky bit, and FAIL
       follows their OR one edge later
   * - 0x0F4
     - REVISION
     - RO
     - 0x00002300
     - [7:0] METAL_REVISION; [15:8] BASE_REVISION (0x23)

Cycle t of a slot is the cycle at whose end its sample is registered, as in
the specification's *Context loop* table. A read performed at the edge at
which a status register changes still returns the old value, and a read at
the next edge returns the new one.

All counters saturate. MOM_LOG2 acts as 1 when written 0 and as 8 when written
above 8, and reads back as written.

The block can also be built for 9 or 10 contexts (``CONTEXT_COUNT``, N). At N
contexts ID[7:0] reads N, and ANT_ENABLE, ACTIVE and DROPPED hold N bits from
their lowest bit. Antennas 8 and 9 take the offsets of antennas 0 and 1 and
have no WEIGHT or OVERRUN entry, so they must reach the block with the delays
of antennas 0 and 1.

BASE_REVISION names the base layers, and METAL_REVISION the metal-only
change of those base layers that the part carries. Release 1.3's base layers
read 0x13, and release 1.4 is a metal change on them (METAL_REVISION 1).
Release 1.5 is a new set of base layers (0x15) with WEIGHT_HOLD in them, and
read 0x00001500. Release 2.0 is again a new set of base layers (0x20) and has
no metal revision, so it reads 0x00002000. Release 2.1 is a new set of base
layers of 2.0's function (0x21) and reads 0x00002100. Release 2.2 is a new
set of base layers (0x22) that mends the FIFO limit and the alignment under
a leading antenna, and reads 0x00002200. Release 2.3 is a new set of base
layers (0x23) that keeps a decoder stall beside an antenna leading by more
than a FIFO's capacity from losing symbols early, and reads 0x00002300. A
host uses WEIGHT_HOLD
where BASE_REVISION is 0x15 or more, or where BASE_REVISION is 0x13 and
METAL_REVISION is 1 or more. On release 1.3 the bit is not stored, so a write
of 1 is lost and CONTROL[1] reads 0. A later metal change of the 2.3 base
layers will raise METAL_REVISION and keep BASE_REVISION, so software must
test BASE_REVISION for a feature of the base layers and never the whole
REVISION value.

The reset values are those of release 2.3, which equal 2.2's, 2.1's, 2.0's,
1.5's and 1.4's. A host tells the releases apart by ID, REVISION and the reset value of
LOOP_GAINS, which it reads before it writes that register:

.. list-table::
   :header-rows: 1

   * - Release
     - ID
     - REVISION
     - LOOP_GAINS at reset
   * - 1.0
     - 0x4D530108
     - 0 (no register)
     - 0x00A8C6B5
   * - 1.1 and 1.2
     - 0x4D530108
     - 0 (no register)
     - 0x00706060
   * - 1.3
     - 0x4D530208
     - 0x00001300
     - 0x00706060
   * - 1.4
     - 0x4D530208
     - 0x00001301
     - 0x00706060
   * - 1.5
     - 0x4D530208
     - 0x00001500
     - 0x00706060
   * - 2.0
     - 0x4D530208
     - 0x00002000
     - 0x00706060
   * - 2.1
     - 0x4D530208
     - 0x00002100
     - 0x00706060
   * - 2.2
     - 0x4D530208
     - 0x00002200
     - 0x00706060
   * - 2.3
     - 0x4D530208
     - 0x00002300
     - 0x00706060

Releases 1.1 and 1.2 have the same registers and reset values, so no
register tells them apart.

Holding the weights
-------------------

WEIGHT_HOLD (from release 1.4) freezes the combining weights. While it is 1, the
SNR estimator goes on taking its moment snapshots, but no estimate writes its
weight, so every WEIGHT[a] and the weight that each new symbol carries into
the combiner keep their values. When it is cleared, each antenna's next
completed estimate writes its weight again. Estimates completed during the
hold are dropped, not replayed, so the weights move again about one moment
window (2^MOM_LOG2 symbols) after the release. A host uses the hold to keep
the combination steady across an event that would spoil the estimates, such
as a known fade or a reconfiguration of the front end:

1. Read REVISION and check for BASE_REVISION 0x15 or more, or for
   BASE_REVISION 0x13 with METAL_REVISION 1 or more.
2. Write CONTROL with RUN, WEIGHT_HOLD and ANT_ENABLE as they should stand
   (for example 0x0000FF03). The weights are held once the write response
   arrives.
3. Write CONTROL again with WEIGHT_HOLD clear (0x0000FF01) when the event is
   over.

WEIGHT_HOLD is written by byte lane 0 with RUN, so a write that sets RUN
without WEIGHT_HOLD releases the hold. It does not stop the initialization:
while the slot counter is unlocked, every weight is set to 16, so a hold set
with RUN before the lock keeps every weight at 16 until it is released. A core
reset clears it, and a register domain reset alone leaves it set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI write and read waiting in the same cycle, same register
     - the write is performed first; the read returns the new value
   * - AXI write that clears a counter, in the core cycle in which the counter
       would increment
     - the clear wins and that increment is lost
   * - Host writes 1 to DROPPED[a] in the core cycle in which the timeout
       drops antenna a
     - the drop wins and the bit stays set
   * - FIFO write and read of one word
     - never in one cycle: the read side sees a word only after the macro has
       latched it
   * - Dump of antenna a while a's previous dump is still pending in the engine
     - overrun: counted, the snapshot keeps the older dump, the soft symbol
       still goes to the FIFO
   * - Engine update of antenna a and the pipeline's write-back of a in one
       cycle
     - both happen: they write different fields; the pending test of that
       write-back still sees the old done toggle
   * - New index offset written while antenna a delivers
     - takes effect from the next dump; a lowered offset repeats indices,
       which are dropped at the FIFO; a raised one leaves a gap, for which
       antenna a contributes nothing
   * - ``bist_en`` rises during traffic
     - memory accesses stop at the next edge; the sequence of the
       specification's *Memory BIST* follows; symbols dumped meanwhile are
       dropped; after exit the FIFOs and output buffer are empty
   * - ``core_rst_n`` falls during an AXI transfer
     - a transfer not answered when the slave sees the core domain going down
       is answered with SLVERR (RDATA 0); the readies are low until the core
       domain has left reset
   * - ``reg_rst_n`` falls during an AXI write
     - the core domain takes the request whole or not at all; the register
       domain's outputs are low in reset
   * - ``sym_ready`` held low for more than about 766 symbols
     - the output buffer keeps its 512 oldest results, the FIFOs absorb about
       254 more, then one symbol per new arrival is lost and counted
   * - A write to SHIFTS while symbols flow
     - every antenna's moment window restarts at its next slot
   * - CONTROL write that changes WEIGHT_HOLD at the edge at which an
       estimate writes its weight (from release 1.4)
     - the estimate follows WEIGHT_HOLD as it stood before that edge: a hold
       set at that edge lets it write, a release at that edge drops it
   * - A write to a NOMINAL register while unlocked
     - the counter locks no earlier than 2N - 1 cycles after the edge that
       performed the write, by which time every context has been swept
       with the new word
