Delaware-TSC interface
======================

Delaware-TSC takes four 12-bit samples per clk_core cycle on its west edge and
returns four corrected 14-bit samples on its east edge, exactly 13 cycles later.
Software reaches the settings, the coefficient banks, the statistics and the
snapshot buffers over a 32-bit AXI4-Lite port on clk_cfg. This note gives what
is seen at the ports and registers. Number formats, the datapath arithmetic and
the estimator are in the plan (doc/plan.rst), which this note does not repeat.

Ports
-----

All ports are single-edge, sampled or launched on the rising edge of the clock
named in the table. Reset inputs are active low and asynchronous in assertion.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Function
   * - west
     - clk_core
     - in
     - 1
     -
     - Sample clock, 133.3 MHz
   * - west
     - rst_core_n
     - in
     - 1
     -
     - Reset of the clk_core domain
   * - west
     - adc_valid
     - in
     - 1
     - clk_core
     - The four samples on adc_data are valid in this cycle
   * - west
     - adc_data
     - in
     - 48
     - clk_core
     - Lane k in bits 12k+11:12k, two's complement
   * - east
     - cor_valid
     - out
     - 1
     - clk_core
     - The four samples on cor_data are valid in this cycle
   * - east
     - cor_data
     - out
     - 56
     - clk_core
     - Lane k in bits 14k+13:14k, two's complement; all zero while cor_valid is low
   * - north
     - clk_cfg
     - in
     - 1
     -
     - clk_core divided by two outside the block, rising edges aligned
   * - north
     - rst_cfg_n
     - in
     - 1
     -
     - Reset of the clk_cfg domain
   * - north
     - s_axi_awaddr, s_axi_awprot, s_axi_awvalid, s_axi_awready
     - in, in, in, out
     - 16, 3, 1, 1
     - clk_cfg
     - Write address channel; awprot is ignored
   * - north
     - s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - clk_cfg
     - Write data channel; wstrb is ignored
   * - north
     - s_axi_bresp, s_axi_bvalid, s_axi_bready
     - out, out, in
     - 2, 1, 1
     - clk_cfg
     - Write response channel
   * - north
     - s_axi_araddr, s_axi_arprot, s_axi_arvalid, s_axi_arready
     - in, in, in, out
     - 16, 3, 1, 1
     - clk_cfg
     - Read address channel; arprot is ignored
   * - north
     - s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - clk_cfg
     - Read data channel
   * - north
     - temp_bin
     - in
     - 4
     - clk_cfg
     - Temperature bin from the chip's sensor logic
   * - south
     - clk_scan
     - in
     - 1
     -
     - Scan shift clock, 25 MHz
   * - south
     - scan_mode
     - in
     - 1
     - static
     - 1 selects clk_scan in both trees and bypasses the reset synchronizers
   * - south
     - scan_en
     - in
     - 1
     - clk_scan
     - Shift enable of the eight chains and test enable of the clock gates
   * - south
     - scan_in
     - in
     - 8
     - clk_scan
     - Chain inputs
   * - south
     - scan_out
     - out
     - 8
     - clk_scan
     - Chain outputs; 0 in functional mode

The AXI port has 120 pins. In functional mode scan_mode and scan_en are held
at 0; scan_out then reads 0.

Sample port
-----------

A cycle in which adc_valid is 1 is a valid input cycle. The block never stalls
the sample stream. An input cycle sampled at rising edge *t* appears on
cor_valid and cor_data after rising edge *t* + 12, where the next stage samples
it at edge *t* + 13: the latency is 13 cycles for every lane, every coefficient
set and every gap pattern. cor_valid is adc_valid delayed by 13 cycles.

- adc_data is ignored in a cycle with adc_valid at 0. The datapath treats such
  a cycle as four zero samples after trim, so the corrected outputs of its
  valid neighbours are computed with zeros in its place.
- cor_data is zero in every cycle in which cor_valid is 0.
- While rst_core_n is low, and until the core is ready after its release
  (STATUS.core_ready, at most 32 clk_core cycles), adc_valid is ignored and
  cor_valid stays 0.

Register map
------------

Addresses are byte offsets on s_axi_awaddr and s_axi_araddr. Accesses are
32-bit, and address bits 1:0 are ignored. An access to an address that the map
does not list returns SLVERR, reads zero and changes nothing. A write to a
read-only register (ID, BLOCKS) returns SLVERR and changes nothing, as a write
to a read-only window does (table Register responses).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x545343nn
     - 31:8 0x545343, 7:0 TAPS
   * - 0x0004
     - CTRL
     - RW
     - 0
     - 1:0 zone, 2 bank, 3 lms_en, 8:4 lms_shift
   * - 0x0008
     - TAP_A
     - RW
     - 0
     - 15:0 h1, 31:16 h2
   * - 0x000C
     - TAP_B
     - RW
     - 0
     - 15:0 h3, 31:16 h4
   * - 0x0010
     - APPLY
     - WO
     -
     - Any write copies CTRL, TAP_A and TAP_B into the applied settings; reads 0
   * - 0x0014
     - SNAP
     - RW
     - 0
     - Write bit 0 = 1 requests a capture; read 0 busy, 1 done. From the first
       read whose address handshake follows a request's write response, SNAP
       reads busy until a capture has ended or a core reset clears it, and
       STATUS.snap_done reads 0 for that time. SNAP leaves busy 12 to 30
       clk_core cycles after the last captured cycle enters stage 1
   * - 0x0018
     - STATUS
     - RO, W1C
     - 0
     - see below
   * - 0x001C
     - BLOCKS
     - RO
     - 0
     - 15:0 blocks whose statistics words have been written since the core reset (wraps)
   * - 0x0800
     - COEF_A
     - RW
     - undefined
     - Coefficient bank A, 256 words of 64 bits
   * - 0x1000
     - COEF_B
     - RW
     - undefined
     - Coefficient bank B
   * - 0x1800, 0x2000, 0x2800, 0x3000
     - STAT0 to STAT3
     - RO
     - undefined
     - Statistics of channels 0 to 3
   * - 0x3800
     - SNAP_RAW
     - RO
     - undefined
     - Raw snapshot, 256 words of 48 bits
   * - 0x4000
     - SNAP_COR
     - RO
     - undefined
     - Corrected snapshot, 256 words of 56 bits

CTRL.zone is the Nyquist zone in use, counted from 0 (zone 0 is 0 to fs/2).
CTRL.bank selects the active coefficient bank (0 is A). CTRL.lms_en enables the
LMS update, and CTRL.lms_shift is its step as a right shift. Only the taps that
the FIR uses are stored, h1 to h\ :sub:`J` with J = (TAPS - 1) / 2. A field of
TAP_A or TAP_B that holds no stored tap reads as zero and ignores writes, so at
TAPS = 5 TAP_B always reads 0.

CTRL, TAP_A and TAP_B are staging registers. They take effect only through
APPLY, which copies all three at once into the applied settings held in the
clk_cfg domain, and raises the apply event to the core. The core keeps its own
copy, taken on every apply event and at the end of a core reset. Both copies
read back through CTRL, TAP_A and TAP_B only in their staged form.

STATUS fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - core_ready
     - The core is out of reset and has committed its first set
   * - 1
     - core_reset
     - The synchronized core reset is asserted
   * - 2
     - pending
     - A change is loaded or loading and waits for a boundary. A read whose
       address handshake follows an APPLY's write response reads 0 only when
       the settings applied by then are committed
   * - 4:3
     - zone
     - Committed zone
   * - 5
     - bank
     - Committed bank
   * - 9:6
     - temp
     - Committed temperature bin
   * - 10
     - stat_sat
     - Sticky: a statistics field was saturated. Write 1 to clear. A saturated
       block and a write of 1 to bit 10 in the same clk_cfg cycle leave it set
   * - 11
     - snap_done
     - The last capture has finished (same as SNAP bit 1)

STATUS, SNAP and BLOCKS follow the core's state within 10 clk_core cycles.

Register responses
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - Read of any register (0x0000 to 0x001C)
     - OKAY with the register's value; APPLY reads 0
   * - Write to CTRL, TAP_A or TAP_B
     - OKAY; the register takes the write
   * - Write to SNAP
     - OKAY; bit 0 = 1 requests a capture
   * - Write to SNAP while STATUS.core_reset reads 1
     - SLVERR; no capture is requested
   * - Write to APPLY
     - OKAY; the applied settings take CTRL, TAP_A and TAP_B
   * - Write to STATUS
     - OKAY; writing 1 to bit 10 clears stat_sat (write-one-to-clear), other bits ignore the write
   * - Write to ID or BLOCKS
     - SLVERR, nothing written (from release 1.2; release 1.1 and earlier answer OKAY)
   * - Read or write of an address that the map does not list
     - SLVERR, reads zero, nothing written

Transfers
~~~~~~~~~

The port serves one transfer at a time, from the cycle in which it takes the
request to the handshake of its response. It takes a write when AW and W are
both presented, and a read presented alone even while only AW is waiting for
its W. An idle port takes a request at the first clk_cfg edge at which it is
presented. awready and wready (or arready) are then 1 for exactly one clk_cfg
cycle, the cycle after that edge, and the response follows the handshake. No
ready is 1 while a response waits on B or R, so a request presented in that
time stays presented until the response's handshake, and is then taken at the
next clk_cfg edge, unless a write is presented at that edge, which goes first.
Its ready is 1 in the cycle after that edge, so the next address handshake is
two edges after the response handshake. A register read returns the value
that the edge of its address handshake samples, which is the value before
that edge's own update.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write or read presented while a write response waits for bready
     - Held, no ready; taken at the first edge after the B handshake, then served as alone
   * - Write or read presented while a read response waits for rready
     - Held, no ready; taken at the first edge after the R handshake, then served as alone
   * - Next request presented in the cycle after a response handshake (no idle cycle)
     - Taken at the next edge; every response is the one the transfer would get alone
   * - Write and read presented in the same cycle, bready low
     - The write is taken first. The read waits with arready 0 until the write's B handshake, then is taken
   * - Write (AW and W) and read both waiting when the port becomes free
     - The write is taken first, whichever was presented first
   * - AW presented without W, read presented
     - The read is taken and served; the write waits for its W

A stream of writes therefore delays a waiting read for as long as it lasts.
bvalid and rvalid are never 1 together.

Memory windows
--------------

Each macro is a 2 KB window of 256 words of 64 bits. Word *w* of a window at
base *B* has its low half at B + 8w and its high half at B + 8w + 4. Every
half-word access is one macro access through the bridge into clk_core. A read
returns the addressed half of the word as stored at the time of the access.
The two halves of one word are read by two accesses and can come from different
versions of a word that the core writes in between.

Writes go to the coefficient windows only. A write of a low half stores the
data in a holding register in the clk_cfg domain and changes no macro. A write
of a high half writes the whole word, the data as its high half and the holding
register as its low half. Every macro write is a whole word.

A coefficient word is laid out as {sigma, tau, offset, gain}, 16 bits each,
with gain in bits 15:0. Its address is {zone[1:0], temp_bin[3:0], channel[1:0]}.

The statistics word of block k and channel c is in channel c's window at
address (k mod 256). Block k is the k-th block counted from 0 after the core
reset, so BLOCKS reads k + 1 once its four words are written. The words are written 8 to 64 clk_core
cycles after the block's last sample. STATUS.stat_sat is set when a block's
words carry the saturated flag in any channel.

STATUS.stat_sat is a clk_cfg register and takes that domain's reset. A block
whose words are written while the synchronized cfg reset is asserted, or while
the core reset flag is set, does not set it, so a saturated block written
during a cfg-only reset is not recorded there. The block's words keep their own
saturated flag (bit 62), and BLOCKS counts on through a cfg reset, so a
register driver that must not miss an event reads bit 62 of the words written
since the last BLOCKS value it saw. We keep this behavior rather than hold the
flag through the reset, because the flag would then be the only register of
the domain that a cfg reset leaves set, and the words already carry the event.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - excluded: the block held a sample with an incomplete window, and made no LMS step
   * - 62
     - saturated: one of the two fields below was saturated
   * - 61:32
     - sum of y_c * y_(c+1) over the block, shifted right by 4, saturated to 30 bits
   * - 31:0
     - sum of y_c * d_c over the block, shifted right by 6, saturated to 32 bits

A raw snapshot word is adc_data of one captured input cycle in bits 47:0,
with bits 63:48 zero. A corrected snapshot word holds cor_data of the same
input cycle in bits 55:0 and zero in bits 63:56. A capture starts at the first
boundary (a block start or an idle boundary) that stage 1 samples at least 4
clk_core cycles after the SNAP write's response. A boundary sampled sooner
after the response may start it or leave it to the next. Both buffers then
take the next 256 valid input cycles, word 0 first. Invalid cycles in between
are skipped. A request made while a capture is busy is ignored.

Memory window responses
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - Response
   * - Read of any window
     - OKAY with the half-word, when the core is out of reset
   * - Write of a low half in a coefficient window
     - OKAY; holding register only
   * - Write of a high half to the shadow bank
     - OKAY after the word is written
   * - Write of a high half to the active bank, or to the bank that a pending change is loading from
     - SLVERR, nothing written
   * - Write to a statistics or snapshot window
     - SLVERR, nothing written
   * - Any window access while the core is in reset, or outstanding and not yet answered by the core when the core reset flag rises
     - SLVERR, reads zero, nothing written (a low-half write leaves the holding register unchanged)
   * - A window access that the core answered before its reset took effect
     - The answer is returned as it is, also once the core reset flag has risen

The shadow bank is the bank that is neither committed nor the target of a
pending change. The core answers a high-half write at the clock edge that
takes it into the bank's pin registers, so a write answered OKAY has been
written and a write answered SLVERR has not, also when a core reset cuts it.

Requests that meet
------------------

Each macro serves one access per clk_core cycle. When several requests want one
macro in one cycle, the order is fixed: the loader's reads, then the estimator's
or the capture's writes, then the LMS write-back, then AXI. AXI never blocks
the datapath or the estimator; it waits. However long it waits behind the
loader's reads or any other request, every transfer is answered within 1,200
clk_core cycles of its address handshake.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Loader read and AXI write to one coefficient bank
     - Cannot happen: AXI writes only the shadow bank, which the loader never reads
   * - Loader read of a set and a pending LMS write-back to the same set
     - The loader waits until the write-back has landed, then reads the new word
   * - LMS write-back and AXI write to the same bank after a bank swap
     - The AXI write waits until every pending write-back to that bank has landed; the AXI word is written last and stays. A write-back is pending from the last sample of its block and lands 12 to 150 clk_core cycles after it. When that block makes no LMS step (it is excluded), writes to its bank are held for 64 clk_core cycles after its last sample and then served. An AXI write that waits in either case is answered within 64 + 24 clk_core cycles of the block's last sample
   * - LMS write-back to one bank and AXI write to the other bank
     - The AXI write is served as if no write-back were pending
   * - LMS write-back read-modify-write
     - Its read and write are back to back on the macro with nothing between them; only tau and sigma change
   * - Statistics write and AXI read of the same word
     - The write goes first; the read returns the new word. Release 1.7
       differs; see Statistics memory of release 1.7
   * - Capture write and AXI read of a snapshot word
     - The write goes first; a read during a capture waits up to 256 cycles and returns what is stored at its turn. It is answered within 256 + 16 clk_core cycles of its address handshake
   * - AXI write and AXI read presented in the same clk_cfg cycle
     - The write is served first, then the read
   * - Apply event and temperature bin change in one cycle
     - Both enter the same target selection; one change is loaded
   * - Bank swap, zone or temperature change, and an LMS update ready at the same boundary
     - The selection change commits; the LMS update is dropped from the datapath, and stays written back to its own word
   * - A second change while a change is loading
     - The loader restarts on the newest target; only the newest commits
   * - AXI access while rst_cfg_n is low
     - Not accepted: every ready and valid output of the port is 0
   * - Bridge request waiting when the synchronized cfg reset rises
     - Cancelled in the core, nothing written; a response that arrives is discarded
   * - AXI access in the first cycle after rst_cfg_n rises
     - Held (awready, wready and arready low) until the reset synchronizer releases and the bridge is empty, then served normally. The hold ends less than 200 clk_core cycles after rst_cfg_n rises

Statistics memory of release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 keeps the statistics windows, their addresses and their words,
but holds all four channels in one memory, so the four words of a block end
are written one a clk_core cycle, channel 0 first. A read of a statistics
window that meets no block end is answered in the same cycle as in every
other release. Count the block end's cycle as cycle 0: the cycle in which
the estimator presents block k's sums and BLOCKS starts to count it.

.. list-table::
   :header-rows: 1

   * - The read reaches the statistics memory in
     - Word returned
     - Answer
   * - Cycle 0 or before
     - The word as stored before block k's words; for block k's own address, the old word
     - At the usual cycle
   * - Cycles 1 to 4 (cycles 1 to 5 when a read was taken in cycle 0)
     - The word after block k's four words; for block k's own address, the new word
     - Delayed until the cycle after the last word is written, by at most 4 clk_core cycles
   * - Later
     - The stored word
     - At the usual cycle

The window's read passes the bridge after software has seen BLOCKS, so a
read issued after BLOCKS reads k + 1 always returns block k's new words.
Release 1.6 and earlier delay a read that arrives in cycle 0 by one cycle
and return the new word.

.. list-table::
   :header-rows: 1

   * - Event between cycle 0 and the last word of block k
     - Statistics memory
     - BLOCKS and STATUS
   * - rst_core_n falls
     - Block k's four words are not defined (each is the old word, the new
       word, or, when the reset falls in cycle 0, a word with partly cleared
       sums). Every other block's words keep their values
     - As after any core reset: BLOCKS reads 0 once core_reset is set
   * - rst_cfg_n falls
     - Written as usual
     - BLOCKS counts the block; stat_sat is not set by it (section Memory
       windows)
   * - Scan entry (scan_mode rises)
     - The words not yet written are not written, and the word on the
       memory's pins when scan_mode rises is not defined
     - As after scan: both resets are required

Resets
------

Each domain's reset is asserted asynchronously and released through a
two-flop synchronizer. The macro address, data and enable registers, and every
register whose output reaches them through logic, take the core reset
synchronously, so a macro pin never changes between clock edges. In the same
way the applied settings, the apply toggle and the bridge request, and every
register they load from, take the cfg reset synchronously, so the core sees an
APPLY whole or not at all.
The clocks must run while a reset is low, for at least four cycles of the
domain's clock.

- rst_core_n alone: the datapath, the estimator and the coefficient controller
  restart. An outstanding memory-window request that the core has not
  answered ends with SLVERR, and new ones are answered SLVERR until the core
  reset flag falls. A capture in progress ends and a capture request that has
  not started is cancelled, so SNAP reads 0 after the release until a new
  request. After release the core
  takes the applied settings (reset values, and temperature bin 0 until the
  cfg reset ends, if clk_cfg is in reset at that time), loads the selected set
  from the active bank and commits it, then sets core_ready and accepts
  samples, within 32 clk_core cycles. Register accesses are served
  throughout. The block counter restarts at 0.
- rst_cfg_n alone: the AXI port accepts nothing, the staging and applied
  registers and the coefficient holding register return to their reset value
  0, and the core ignores apply events
  and temp_bin while the synchronized cfg reset is set. The datapath goes on
  with its committed set, and the estimator goes on with its LMS updates.
  Waiting bridge requests are cancelled. The AXI port accepts transfers again
  once the bridge is empty.

Accesses around a reset
~~~~~~~~~~~~~~~~~~~~~~~

STATUS.core_reset is the core reset as seen in clk_cfg. It is set at the
second clk_cfg edge after rst_core_n falls and clears within four clk_cfg edges
after rst_core_n rises, so a read whose address handshake is at the third edge
after the fall sees it set, and one at the fifth edge after the rise sees it
clear. The core's STATUS fields (core_ready, pending, zone,
bank, temp, snap_done) and BLOCKS read 0 once it is set. Between the fall of
rst_core_n and that edge their value is not defined. From the second clk_cfg
edge after rst_core_n rises they can show the restarted core while core_reset
still reads 1.

.. list-table::
   :header-rows: 1

   * - Access
     - During a core reset, and in the first clk_cfg cycle after rst_core_n rises
     - During a cfg reset
     - In the first clk_cfg cycle after rst_cfg_n rises
   * - Read of ID
     - OKAY, 0x545343nn
     - Not accepted
     - Held until the port is free again, then OKAY, 0x545343nn
   * - Read of STATUS
     - OKAY, core_reset 1 once set, the core's fields 0, stat_sat as it was
     - Not accepted
     - Held, then OKAY with the core's fields as the core runs and stat_sat 0
   * - Read of BLOCKS
     - OKAY, 0 once core_reset is set
     - Not accepted
     - Held, then OKAY with the count, which the cfg reset does not restart
   * - Write to CTRL, TAP_A or TAP_B
     - OKAY, taken
     - Not accepted
     - Held, then OKAY, taken; the registers read their reset value 0 before it
   * - Write to SNAP
     - SLVERR, no capture requested, while core_reset reads 1
     - Not accepted
     - Held, then OKAY, a capture requested by bit 0
   * - Window access
     - SLVERR, reads zero, nothing written, while core_reset reads 1. An access
       taken after core_reset clears is served as usual
     - Not accepted
     - Held, then served as usual

"Not accepted" means that every ready and valid output of the port is 0.
"Held" means that awready, wready and arready stay 0 until the reset
synchronizer releases and the bridge is empty. A transfer whose response is
waiting when rst_cfg_n falls is dropped: bvalid or rvalid returns to 0 without
a handshake. An APPLY cut by rst_cfg_n, or answered in the two clk_cfg cycles
before it falls, may or may not take effect.

After scan
~~~~~~~~~~

Scan shift leaves the flip-flops with shifted data, so both rst_core_n and
rst_cfg_n must be asserted with scan_mode and scan_en at 0, for four cycles of
each clock, before the block is used again. Until then the port's outputs
carry chain data, and a master must neither accept a response nor present a
request. Afterwards the port behaves as
after power-up: ID reads 0x545343nn, BLOCKS reads 0 until the first block is
written, and a write to either returns SLVERR and changes nothing. The
memories' words are not defined after scan, because the registers on the macro
pins still hold chain data when the clocks restart, until both resets have
acted.
