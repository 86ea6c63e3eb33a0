.. ============================================================================
.. interface.rst   Ports, packets, registers and request outcomes
.. ============================================================================

===========================================
EFMD decoder chip: interface specification
===========================================

1 Ports
=======

The chip has three interfaces: the front-end input from the analog read channel, the command input from
the controller and the host output to the controller. Every port passes a pad cell. The ports are listed
below.

=================  ===  ===================  ========  ===================================================
Port               Dir  Pad cell             Clock     Description
=================  ===  ===================  ========  ===================================================
``clk``            in   sg13g2_IOPadIn       clk_core  Core clock, 106 MHz (9.433 ns)
``rst_n``          in   sg13g2_IOPadIn       async     Chip reset, active low
``test_mode``      in   sg13g2_IOPadIn       static    Test mode: scan outputs on ho_data, synchronizers
                                                       bypassed, clk_div replaced by clk
``scan_en``        in   sg13g2_IOPadIn       static    Scan enable, also the test enable of every clock
                                                       gate
``fe_clk``         in   sg13g2_IOPadIn       clk_fe    Front-end clock, period at least 19.1 ns,
                                                       asynchronous to clk
``fe_bits[7:0]``   in   sg13g2_IOPadIn       clk_fe    Channel bits, bit 7 first in time. Scan inputs of
                                                       chains 0 to 7 in test mode
``fe_wob[7:0]``    in   sg13g2_IOPadIn       clk_fe    Wobble sample, signed. Scan inputs of chains 8 to
                                                       15 in test mode
``fe_lpp``         in   sg13g2_IOPadIn       clk_fe    Land pre-pit flag of the sample
``hc_clk``         in   sg13g2_IOPadIn       clk_hc    Command clock, 25 MHz (40 ns), asynchronous to clk
``hc_rst_n``       in   sg13g2_IOPadIn       async     Command receiver reset, active low
``hc_valid``       in   sg13g2_IOPadIn       clk_hc    Command nibble valid
``hc_data[3:0]``   in   sg13g2_IOPadIn       clk_hc    Command nibble
``ho_clk``         out  sg13g2_IOPadOut16mA  clk_ho    Forwarded host clock, clk divided by 2 (53 MHz)
``ho_valid``       out  sg13g2_IOPadOut16mA  clk_ho    Transfer valid
``ho_start``       out  sg13g2_IOPadOut16mA  clk_ho    First transfer of a packet
``ho_data[15:0]``  out  sg13g2_IOPadOut16mA  clk_ho    Transfer data. Scan outputs of chains 0 to 15 in
                                                       test mode
=================  ===  ===================  ========  ===================================================

``test_mode`` and ``scan_en`` are tied low in functional use. In test mode the scan chains take their inputs
from ``fe_bits`` and ``fe_wob`` and drive ``ho_data`` through the scan output muxes.

2 Port timing
=============

The port timing is given below. Input delays are measured at the pin from the rising edge of the clock
named, and output delays are the external setup (maximum) and hold (minimum) requirement at the pin
against the next rising edge of ``ho_clk``. Inputs are driven with edges of 1 ns (10 to 90 %), and every
output drives 5 pF (about 5 cm of board trace and one controller input).

========================================  ======================  ==========================================
Ports                                     Reference               Budget
========================================  ======================  ==========================================
``fe_bits``, ``fe_wob``, ``fe_lpp``       ``fe_clk``, 19.1 ns     Input delay 8.6 ns maximum, 0.8 ns minimum
``hc_valid``, ``hc_data``                 ``hc_clk``, 40 ns       Input delay 18 ns maximum, 0 ns minimum
``ho_data``, ``ho_valid``, ``ho_start``   ``ho_clk``, 18.866 ns   Output delay 8.5 ns maximum, 0 ns minimum
All scan inputs and outputs (shift)       ``clk``, 40 ns          16 ns maximum on either side, inputs 4 ns
                                                                  minimum, outputs 0 ns minimum
========================================  ======================  ==========================================

The output stage launches ``ho_data``, ``ho_valid`` and ``ho_start`` on the rising edge of clk_div, and
``ho_clk`` rises with that same edge. The controller samples on the next rising edge of ``ho_clk``, one full
period (18.866 ns) after launch. The outputs are therefore valid at the pins from at most 10.37 ns after a
rising ``ho_clk`` edge until the next rising edge. ``ho_clk`` runs at 53 MHz whenever the core clock runs
and the core is out of reset, and it is low during ``rst_n``. In shift mode it follows ``clk``.

3 Front-end input
=================

Each rising edge of ``fe_clk`` carries one front-end word. ``fe_bits[7:0]`` are 8 channel bits, NRZI-decoded
(1 is a transition), with ``fe_bits[7]`` first in time. ``fe_wob[7:0]`` is the signed wobble sample (two's
complement) and ``fe_lpp`` is the land pre-pit flag of the same sample. A monotone wobble rises through zero at
its start, and ``fe_wob`` must keep that sign. With the other sign, or after a change of sign, the address words
are not assured. The ``fe_clk`` period must be at least 19.1 ns.

The words pass an 8-entry FIFO into the core. Every word is decoded in order, and the core never exerts
back-pressure. A word that meets a full FIFO is dropped and sets the sticky ``fifo_overflow`` status bit. At
the rates above the FIFO does not overflow. While the decode path is in reset or in decode soft reset every
word is dropped without a flag. The first word taken after a reset is given in section 6.

4 Command input
===============

4.1 Packet format
-----------------

A command packet is 6 nibbles on ``hc_data[3:0]``, taken on consecutive rising edges of ``hc_clk`` with
``hc_valid`` at 1. The nibbles are listed below.

==========  =================  ==============================================================
Nibble      Field              Content
==========  =================  ==============================================================
N0          opcode             Command (section 4.2)
N1          address            Configuration register for WRITE, ignored otherwise
N2          data[11:8]         Data, most significant nibble first
N3          data[7:4]
N4          data[3:0]
N5          check              CRC-4 of N0 to N4
==========  =================  ==============================================================

The check is a CRC with the generator polynomial g(x) = x^4 + x + 1 and initial value 0, over the 20 bits of
N0 to N4 with each nibble most significant bit first. It is the remainder of M(x) x^4 divided by g(x), where
M(x) has the first bit of N0 as its x^19 coefficient.

As an example, WRITE CTRL = 0x006 (sync tolerance 2, -R disc) has N0 to N4 = 1 0 0 0 6. Then
M(x) = x^16 + x^2 + x and M(x) x^4 = x^20 + x^6 + x^5. Modulo g(x), x^4 = x + 1 and x^15 = 1, so
x^20 = x^5 = x^2 + x and x^6 = x^3 + x^2. The sum is x^3 + x^2, so the check is 0xC and the packet is
1 0 0 0 6 C. A shift register that starts at 0 holds 0x3, 0x5, 0xF, 0x2 and 0xC after N0 to N4.

Some complete packets are listed below.

=================================  ===================
Command                            N0 to N5
=================================  ===================
WRITE CTRL = 0x006                 1 0 0 0 6 C
WRITE NCO_HI = 0x0B0               1 1 0 B 0 5
WRITE NCO_LO = 0x2C1               1 2 2 C 1 5
STATUS                             2 0 0 0 0 C
RESET, both soft resets on         3 0 0 0 3 F
RESET, both soft resets off        3 0 0 0 0 A
BIST                               4 0 0 0 0 B
=================================  ===================

4.2 Opcodes
-----------

The opcodes are listed below. Any other opcode counts as a bad command.

======  ========  =======================================================================================
Code    Name      Action
======  ========  =======================================================================================
0x1     WRITE     Configuration register N1 takes data[11:0]
0x2     STATUS    One status packet is sent (section 5.4)
0x3     RESET     decode_soft takes data[0] and host_soft takes data[1] (1 holds the path in soft reset)
0x4     BIST      Memory BIST starts, unless it is refused (section 7)
======  ========  =======================================================================================

4.3 Framing and acceptance
--------------------------

A packet starts only when ``hc_valid`` was 0 on the previous ``hc_clk`` edge and the receiver is out of
reset. ``hc_valid`` must be 0 again on the edge after N5. If ``hc_valid`` falls before 6 nibbles, or stays
high after N5, the packet is discarded. Packets must start at least 12 ``hc_clk`` cycles apart, start to
start. A packet that follows closer may be dropped.

A complete packet is loaded into a hold register and passed to the core through a four-phase request and
acknowledge handshake. The hold register is reset by neither ``hc_rst_n`` nor ``rst_n``, so a packet that
the core may be reading is never changed or cleared. A packet is loaded only when the request is low and
the synchronized acknowledge is low. Otherwise it is dropped and the sticky ``cmd_dropped`` status bit is
set. While the core is in reset, packets are dropped without a flag.

The core checks the CRC. A packet with a bad check or an unknown opcode sets the sticky ``bad_cmd`` bit,
counts in ``bad_cmd_count`` and does nothing. A good packet counts in ``good_cmd_count`` and executes. The
request is raised on the second ``hc_clk`` edge after N5. A configuration write and the other actions of a
command take effect at the fourth ``clk`` edge after the request, or at the fifth when the synchronizer
resolves late, which is about 70 ns after the ``hc_clk`` edge that samples ``hc_valid`` low. The soft resets
follow one ``clk`` edge later. Commands execute in the order of their packets.

4.4 Configuration registers
---------------------------

The configuration registers are 12 bits wide and are written by WRITE. They have no read command, and they
are reset by ``rst_n`` only, so they keep their values through both soft resets. The registers are listed
below.

+------------+-------------+--------+-------+----------------------------------------------------+
| Address    | Name        | Bits   | Reset | Function                                           |
+============+=============+========+=======+====================================================+
| 0x0        | CTRL        | [1:0]  | 1     | Sync tolerance, 0 to 3 bits of distance            |
+------------+-------------+--------+-------+----------------------------------------------------+
|            |             | [2]    | 0     | disc_minus_r: 0 for +R ADIP, 1 for -R land         |
|            |             |        |       | pre-pits                                           |
+------------+-------------+--------+-------+----------------------------------------------------+
|            |             | [3]    | 0     | pause: 1 stops new row packets                     |
+------------+-------------+--------+-------+----------------------------------------------------+
|            |             | [11:4] | 0     | Ignored                                            |
+------------+-------------+--------+-------+----------------------------------------------------+
| 0x1        | NCO_HI      | [11:0] | 0x400 | NCO frequency word F[23:12]                        |
+------------+-------------+--------+-------+----------------------------------------------------+
| 0x2        | NCO_LO      | [11:0] | 0x000 | NCO frequency word F[11:0]                         |
+------------+-------------+--------+-------+----------------------------------------------------+
| 0x3        | LOOP        | [3:0]  | 3     | kp_shift, proportional path shift                  |
+------------+-------------+--------+-------+----------------------------------------------------+
|            |             | [7:4]  | 11    | ki_shift, integral path shift                      |
+------------+-------------+--------+-------+----------------------------------------------------+
|            |             | [11:8] | 0     | Ignored                                            |
+------------+-------------+--------+-------+----------------------------------------------------+
| 0x4        | COEF0       | [11:0] | 0x000 | FIR coefficient c[0], signed, reset values for 16  |
|            |             |        |       | taps                                               |
+------------+-------------+--------+-------+----------------------------------------------------+
| 0x5        | COEF1       | [11:0] | 0x000 | c[1]                                               |
+------------+-------------+--------+-------+----------------------------------------------------+
| 0x6        | COEF2       | [11:0] | 0x000 | c[2]                                               |
+------------+-------------+--------+-------+----------------------------------------------------+
| 0x7        | COEF3       | [11:0] | 0x000 | c[3]                                               |
+------------+-------------+--------+-------+----------------------------------------------------+
| 0x8        | COEF4       | [11:0] | 0x080 | c[4] (128)                                         |
+------------+-------------+--------+-------+----------------------------------------------------+
| 0x9        | COEF5       | [11:0] | 0xF00 | c[5] (-256)                                        |
+------------+-------------+--------+-------+----------------------------------------------------+
| 0xA        | COEF6       | [11:0] | 0xE80 | c[6] (-384)                                        |
+------------+-------------+--------+-------+----------------------------------------------------+
| 0xB        | COEF7       | [11:0] | 0x200 | c[7] (512)                                         |
+------------+-------------+--------+-------+----------------------------------------------------+
| 0xC to 0xF | COEF8 to 11 | [11:0] | 0x000 | c[8] to c[11], used only with more than 16 taps    |
+------------+-------------+--------+-------+----------------------------------------------------+

The reset values configure a +R disc. The settings for both disc types at 16 taps are given below. The +R
filter uses the four pairs next to the centre, and its gain at the -R wobble is only 0.06, so a -R disc
needs the coefficient writes.

================  ============================================  ==============================================
Register          +R (reset values)                             -R (recommended)
================  ============================================  ==============================================
CTRL[2]           0                                             1
NCO_HI, NCO_LO    0x400, 0x000 (F = 0x400000)                   0x0B0, 0x2C1 (F = 0x0B02C1)
LOOP              0x0B3 (kp_shift 3, ki_shift 11)               0x0B3
COEF0 to COEF3    0x000 0x000 0x000 0x000                       0xF1D 0xF24 0xF47 0xF95 (-227 -220 -185 -107)
COEF4 to COEF7    0x080 0xF00 0xE80 0x200 (128 -256 -384 512)   0x009 0x08F 0x104 0x147 (9 143 260 327)
COEF8 to COEF11   0                                             0
================  ============================================  ==============================================

The loop filter takes P = (e << 12) >>> kp_shift as its proportional term and adds (e << 12) >>> ki_shift to
its integral, where e is the phase error of a wobble. Coefficient registers beyond TAPS / 2 (``COEF8`` to
``COEF11`` with 16 taps) are not stored, and a write to them is a good command without effect.

To change the disc type the host sets the decode soft reset, writes the registers and releases the soft
reset. The wobble channel then starts from reset with the new settings, and the address events do not depend
on when each write acted.

5 Host output
=============

5.1 Transfers
-------------

The host output carries packets of 16-bit transfers, one per ``ho_clk`` cycle (53 MHz). ``ho_valid`` is 1 on
every transfer of a packet, and ``ho_start`` is 1 on its first transfer T0. The transfers of a packet are on
consecutive cycles. Packets never interleave, and at least one idle cycle (``ho_valid`` = 0) separates two
packets. While the host link is idle, in reset or in soft reset, ``ho_data``, ``ho_valid`` and ``ho_start``
are 0. A packet start is decided in an idle slot, so two packets back to back have exactly one idle transfer
between them. Between row 207 of one block and row 0 of a block that is already FULL there are 2 idle
transfers. There are three packet types, told apart by T0.

=======================  ==========  ===============================================================
Packet                   Transfers   T0[15:8]
=======================  ==========  ===============================================================
Row                      97          Row number, 0 to 207 (0xCF)
Address                  3           0xFA
Status                   9           0xF5
=======================  ==========  ===============================================================

5.2 Row packet
--------------

A completed ECC block is sent as 208 row packets, rows 0 to 207 in order. Rows 0 to 191 are the data rows
and rows 192 to 207 the PO rows. The transfers of a row packet are listed below.

=============  ======================================================================================
Transfer       Content
=============  ======================================================================================
T0             {row[7:0], flags[7:0]}
T1             {erasure_count[7:0], 8'h00}
T2 to T5       Erasure positions p0 to p7, two per transfer (p0 in T2[15:8], p1 in T2[7:0])
T6 to T96      Data bytes 0 to 181, T(6 + j) = {byte 2j, byte 2j + 1}
=============  ======================================================================================

The flags byte of T0 is given below.

=======  ===============  =========================================================================
Bits     Field            Meaning
=======  ===============  =========================================================================
7:4      block_seq        Low 4 bits of ``completed_blocks`` after this block completed (the first
                          block after ``rst_n`` has 1)
3        not_written      The row was never completely written
2        block_id         0 for block A (SRAMs 0 to 4), 1 for block B (SRAMs 5 to 9)
1        ied_error        Row 0 of a sector whose Data ID failed its check and was counted on
0        pi_error         A PI syndrome of the row is nonzero
=======  ===============  =========================================================================

``erasure_count`` is the number of invalid codewords in the row, and p0 to p7 are the byte positions (0 to
181) of the first 8 of them in order, 0xFF where unused. Erased bytes are sent as 0x00. A count above 8 tells
the controller that the list is incomplete.

A row whose row-written flag is 0 is sent with ``not_written`` = 1, ``ied_error`` = ``pi_error`` = 0,
erasure count 0xFF, all positions 0xFF and all data bytes 0x00. Such a row is one whose bytes did not arrive
consecutively from byte 0 to byte 181, for example after a sync loss.

5.3 Address packet
------------------

An address packet is sent after each completed address word of the wobble channel. Only the newest pending
word is kept, so a word that is replaced before its packet starts is not sent. The transfers are listed
below.

=========  ==========================================================================================
Transfer   Content
=========  ==========================================================================================
T0         {8'hFA, aflags[7:0]}
T1         address[23:8]
T2         {address[7:0], aux[7:0]}
=========  ==========================================================================================

The address flags are given below.

=======  ===============  ==========================================================================
Bits     Field            Meaning
=======  ===============  ==========================================================================
7:4      fly_count        Words since the last good word, saturating at 15 (15 after reset)
3        valid            The address is good or predicted with ``fly_count`` at most 8
2        disc_minus_r     The word was decoded as -R pre-pits (0 for +R ADIP)
1        predicted        The address is the flywheel prediction (last address plus one)
0        check_good       The CRC-16 of this word was good
=======  ===============  ==========================================================================

With ``valid`` = 0 and ``predicted`` = 0, address and aux are the received bits of a word that failed its
check.

5.4 Status packet
-----------------

Each STATUS command gives one status packet. Its contents are a snapshot taken when the packet starts. The
transfers are listed below.

=========  ==========================================================================================
Transfer   Content
=========  ==========================================================================================
T0         {8'hF5, 8'h00}
T1         Status bits (below)
T2         {6'b0, bist_fail_map[9:0]}, bit m for SRAM m
T3         dropped_sectors[15:0], saturating
T4         {discarded_blocks[7:0], completed_blocks[7:0]}, wrapping
T5         {idle_count[23:16], cycle_count[23:16]}
T6         idle_count[15:0]
T7         cycle_count[15:0]
T8         {bad_cmd_count[7:0], good_cmd_count[7:0]}, wrapping
=========  ==========================================================================================

The bits of T1 are given below. Bits 15 to 10 are 0.

=====  ===============  ====================================================================================
Bit    Field            Meaning
=====  ===============  ====================================================================================
9      bist_running     BIST is running
8      bad_cmd          Sticky, a packet had a bad check or an unknown opcode
7      cmd_dropped      Sticky, a complete packet was dropped because the handshake was busy
6      sync_locked      The sync search is in LOCK
5      host_soft        The host link is held in soft reset
4      decode_soft      The decode path is held in soft reset
3      bist_refused     Sticky, a BIST command was refused
2      bist_fail        The last BIST found a mismatch
1      bist_done        The last BIST has finished
0      fifo_overflow    Sticky, a front-end word was dropped at a full FIFO
=====  ===============  ====================================================================================

The sticky bits are cleared by the snapshot. An event in the cycle of the snapshot is reported in the next
packet, so no event is lost. ``bist_done``, ``bist_fail`` and ``bist_fail_map`` hold until the next accepted
BIST start. ``idle_count`` and ``cycle_count`` are free-running 24-bit counters of core cycles, where an idle
cycle is one in which the core has no front-end word to take. The counters and the sticky bits are reset by
``rst_n`` only. The STATUS command that asks for a packet is already counted in its ``good_cmd_count``.

The host link sends nothing while it is in soft reset, and BIST runs only while the host link is in soft
reset. A status packet that is sent therefore always shows ``host_soft`` = 0 and ``bist_running`` = 0. The
BIST result is read after the host soft reset is released. A BIST run is thus RESET with both soft resets
on, BIST, RESET with both off (or with the decode path still held) and STATUS. The last two may follow at
once, since the release and the status packet wait for the end of BIST (section 8 of the specification).

6 Resets at the ports
=====================

Each reset, its minimum length and what it clears alone are given in section 6.2 of the specification.
What the ports do is listed below.

=================  ==============================================  ============================================
Reset              Ports while asserted                            First transfer after release
=================  ==============================================  ============================================
``rst_n``          Outputs 0 and ``ho_clk`` low. Front-end words   ``ho_clk`` rises first on the third ``clk``
                   and command packets are ignored.                edge after ``rst_n`` rises, and the output
                                                                   stage runs from the fifth. Front-end words
                                                                   are taken from the fourth ``fe_clk`` edge
                                                                   (the fifth at the latest). Command packets
                                                                   as for ``hc_rst_n``.
``hc_rst_n``       Packets are ignored. The host output and the    A packet whose N0 is on the first or second
                   front end run on. A packet whose request has    ``hc_clk`` edge after the rise is dropped
                   risen (the second ``hc_clk`` edge after N5)     whole, and one on the fourth edge or later
                   executes whole if ``hc_rst_n`` falls 2 clk      is taken. On the third edge the outcome is
                   cycles or more later. If it falls earlier, the  free.
                   packet may execute or be lost, without a flag.
Decode soft reset  Front-end words are dropped without a flag, no  Front-end words are taken from the second
                   address packets are made and no block fills.    ``fe_clk`` edge after the release acts in
                   FULL blocks drain as usual.                     the core (the third at the latest).
Host soft reset    Outputs 0 from the next rising clk_div edge,    Pending STATUS requests are answered first.
                   and a packet in progress is cut off.            Rows start at row 0 of the block that is
                   ``ho_clk`` keeps running.                       FULL first, if any.
=================  ==============================================  ============================================

7 Requests on one resource
==========================

The outcome of every case in which two requests meet on one resource is listed below. Where the order is
free, the table says so, and the testbench must accept either order.

+------------------------------------------+----------------------------------------------------------------+
| Case                                     | Outcome                                                        |
+==========================================+================================================================+
| BIST request while a soft reset is       | Refused. Nothing changes, and the sticky ``bist_refused`` bit  |
| inactive or the frame buffer pipelines   | is set. The command counts as good. A BIST command at the      |
| are busy (decoding, draining, host reads | minimum spacing after RESET with both soft resets on is        |
| in flight)                               | accepted, since the pipelines empty within a few cycles.       |
+------------------------------------------+----------------------------------------------------------------+
| BIST request while BIST runs             | Ignored, with no flag. The running BIST goes on unchanged.     |
+------------------------------------------+----------------------------------------------------------------+
| RESET command during BIST                | Both soft resets stay held until BIST ends. They then take the |
|                                          | value of the last RESET command.                               |
+------------------------------------------+----------------------------------------------------------------+
| ``rst_n`` during BIST                    | BIST is aborted, and ``bist_done`` and ``bist_fail`` are       |
|                                          | cleared with every other state.                                |
+------------------------------------------+----------------------------------------------------------------+
| STATUS command during BIST               | Queued. The packet is sent once BIST has ended and the host    |
|                                          | soft reset is released.                                        |
+------------------------------------------+----------------------------------------------------------------+
| STATUS command during a host soft reset  | Queued, up to 7 pending, and answered first after the release. |
|                                          | An eighth request while 7 are pending counts as a good command |
|                                          | and gives no packet.                                           |
+------------------------------------------+----------------------------------------------------------------+
| Block completes while the other block    | The completed block is FULL and held. When the draining block  |
| drains                                   | is done, FULL blocks drain in completion order.                |
+------------------------------------------+----------------------------------------------------------------+
| Both blocks full or draining when a      | The sector is dropped and counted in ``dropped_sectors``, and  |
| sector with s = 0 arrives                | so is every following sector with a usable number, until a     |
|                                          | sector with s = 0 finds an EMPTY block. A block that frees     |
|                                          | mid-block waits for the next s = 0. A draining block is EMPTY  |
|                                          | from about 4 transfers (75 ns) before the last transfer of its |
|                                          | row 207.                                                       |
+------------------------------------------+----------------------------------------------------------------+
| Sector number jump inside an open block  | The open block is discarded (EMPTY, ``discarded_blocks`` plus  |
| (good IED, number not the expected one)  | one), so no block with rows of two ECC blocks reaches the      |
|                                          | host. If the new sector has s = 0 it opens a block at once.    |
+------------------------------------------+----------------------------------------------------------------+
| PO row of the sector at position 15 lost | The block closes as complete at the next Data ID, before its   |
|                                          | sector number is compared, so a jump there does not discard    |
|                                          | it. Row 207 is sent as not written.                            |
+------------------------------------------+----------------------------------------------------------------+
| Rows never written in a completed block  | Sent in their place in the row order, with ``not_written`` = 1 |
|                                          | and the fill values of section 5.2.                            |
+------------------------------------------+----------------------------------------------------------------+
| Write and read in one cycle              | Both proceed. They never address the same SRAM, since the      |
|                                          | writer fills one block while the host drains the other.        |
+------------------------------------------+----------------------------------------------------------------+
| Status, address and row packets pending  | Status first, then address, then row. A packet in progress is  |
| at one packet boundary                   | never interrupted. Where a status or address packet falls in   |
|                                          | the row stream is free.                                        |
+------------------------------------------+----------------------------------------------------------------+
| STATUS command while a status packet is  | Counted, up to 7 pending. Each gives its own packet with its   |
| pending or being sent                    | own snapshot, and the sticky bits of a later packet show only  |
|                                          | events after the earlier snapshot. An eighth request while 7   |
|                                          | are pending counts as a good command and gives no packet.      |
+------------------------------------------+----------------------------------------------------------------+
| Address word while an address packet is  | Replaces the pending word. A packet already started keeps its  |
| pending                                  | snapshot, and the new word goes out after it.                  |
+------------------------------------------+----------------------------------------------------------------+
| WRITE during decoding                    | Acts at the fourth or fifth ``clk`` edge after the request     |
|                                          | (section 4.3). The sync tolerance applies from the next step,  |
|                                          | wobble settings and coefficients from the next sample, and     |
|                                          | pause from the next packet boundary. Nothing is reset, and the |
|                                          | change is not aligned to frames or wobbles.                    |
+------------------------------------------+----------------------------------------------------------------+
| WRITE during a soft reset                | Acts as during decoding. The registers are not reset by soft   |
|                                          | resets, so the value holds after the release.                  |
+------------------------------------------+----------------------------------------------------------------+
| WRITE of NCO_HI and NCO_LO               | Two commands, in either order. Between them the NCO runs with  |
|                                          | one new and one old half.                                      |
+------------------------------------------+----------------------------------------------------------------+
| Packet during ``rst_n`` or ``hc_rst_n``, | Dropped whole, with no flag. No partial packet is ever taken.  |
| or with N0 on the first or second        |                                                                |
| ``hc_clk`` edge after release            |                                                                |
+------------------------------------------+----------------------------------------------------------------+
| ``hc_rst_n`` during a handshake          | The hold register keeps the packet, which executes whole or is |
|                                          | lost as section 6 gives. A packet is never executed twice,     |
|                                          | partly or from a cleared register.                             |
+------------------------------------------+----------------------------------------------------------------+
| ``rst_n`` during a handshake             | The packet is lost unless it has already executed, since the   |
|                                          | core is reset with the receiver. The hold register is not      |
|                                          | cleared.                                                       |
+------------------------------------------+----------------------------------------------------------------+
| Release of ``rst_n`` and ``hc_rst_n``    | The order is free. The edges of section 6 count from the later |
|                                          | rise.                                                          |
+------------------------------------------+----------------------------------------------------------------+
| Packet while the previous one is still   | Dropped, and the sticky ``cmd_dropped`` bit is set. The        |
| in the handshake (closer than 12         | earlier packet executes. With the core clock running the       |
| ``hc_clk`` cycles)                       | handshake takes about 5 ``hc_clk`` cycles, and packets 7       |
|                                          | cycles apart were taken on the unit testbench.                 |
+------------------------------------------+----------------------------------------------------------------+
| Decode soft reset while a block fills    | The filling block becomes EMPTY and is not counted as          |
|                                          | discarded. FULL and draining blocks are kept.                  |
+------------------------------------------+----------------------------------------------------------------+
| Host soft reset while a block drains     | The draining block becomes EMPTY, and its remaining rows are   |
|                                          | not sent. FULL blocks wait for the release. A block drains     |
|                                          | from the slot in which its row 0 is decided, at most 2         |
|                                          | transfers before its T0, and a reset between that slot and T0  |
|                                          | suppresses the T0. A block held by pause or waiting behind     |
|                                          | another block's row 207 is FULL and is sent from row 0 after   |
|                                          | the release, in completion order.                              |
+------------------------------------------+----------------------------------------------------------------+
| Release of the decode and host soft      | The order is free. With the decode path released first,        |
| resets                                   | completed blocks are held FULL until the host link is          |
|                                          | released.                                                      |
+------------------------------------------+----------------------------------------------------------------+
| Pause set while a row packet is sent     | The row packet completes, and no new row packet starts. Status |
|                                          | and address packets still go out.                              |
+------------------------------------------+----------------------------------------------------------------+
| Front-end word at a full FIFO            | Dropped and flagged in ``fifo_overflow``. Decoding goes on,    |
|                                          | and the sync search finds the next sync.                       |
+------------------------------------------+----------------------------------------------------------------+
