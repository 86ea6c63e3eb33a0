.. ============================================================================
.. specification.rst   Design, floorplan and clocking of the decoder chip
.. ============================================================================

==================================
EFMD decoder chip: specification
==================================

1 Design
========

The chip ``efmd_chip`` decodes the data channel (EFMPlus) and the address channel (wobble) of a DVD+R or
DVD-R disc read at 16x. It sits between the analog front end of the drive and the drive controller. On each
rising edge of its forwarded clock the front end delivers 8 detected channel bits, an 8-bit wobble sample
and a land pre-pit flag. The chip finds the sync codes, decodes EFMPlus codewords to bytes, stores ECC
blocks in ten SRAMs, computes the PI syndromes of every row and streams completed blocks to the controller.
In parallel the wobble channel recovers the disc address, from ADIP on +R and from land pre-pits on -R.

The design is one flat level in IHP SG13G2. The top module ``efmd_chip`` holds the 68 pads, 16 scan output
muxes and one instance ``u_core`` of ``efmd_core``. The core clock is 106 MHz (9.433 ns) at the slow corner
(slow_1p08V_125C), and hold is also checked at the fast corner (fast_1p32V_m40C). The memories are ten
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros, each behind the wrapper ``sram_1024x64``. Ports, packets and
registers are specified in the interface specification (``interface.rst``).

1.1 Units and pipeline
----------------------

The core takes 4 channel bits per cycle, one 16-bit codeword every four cycles. Every decode unit advances
on a common ``step`` signal from the front-end FIFO, so its behaviour depends only on the sample sequence and
never on FIFO timing. The units are listed below in data-flow order, with the planned cell count and the
count of the first synthesis, both at 16 FIR taps.

=================  ==================  =================  ==================================  ======  =========
Unit               Module              Clock              Function                            Plan    Synthesis
=================  ==================  =================  ==================================  ======  =========
Front-end capture  ``fe_capture``      clk_fe, clk_core   Input registers at the pads,        900     464
                                                          8-entry asynchronous FIFO, 8-to-4
                                                          bit unpacking
Wobble channel     ``wobble_channel``  clk_core           Band-pass FIR, digital PLL, ADIP    11,000  8,759
                                                          and pre-pit decoding, address
                                                          check and flywheel
Sync search        ``sync_search``     clk_core           Sync compare at 4 offsets,          7,000   3,128
                                                          flywheel over 26 frames, codeword
                                                          alignment
EFMPlus decoder    ``efm_decoder``     clk_core           16-to-8 decoding, two-state         3,500   1,953
                                                          codewords, erasures
Frame buffer       ``frame_buffer``    clk_core           Data ID check, row assembly, PI     5,500   6,742
                                                          syndromes, block control, SRAM
                                                          pipelines, 10 SRAMs
Memory BIST        ``mbist``           clk_core           March C- over all ten SRAMs         1,800   1,076
Host link          ``host_link``       clk_core, clk_div  Row, address and status packets,    1,500   1,186
                                                          16 bits per transfer
Command port       ``cmd_port``        clk_hc, clk_core   Command receiver, handshake,        1,500   393
                                                          configuration registers
Status             ``status_regs``     clk_core           Sticky flags and counters of the            196
                                                          status packet
Clocks and resets  ``clock_reset``     all                Reset synchronizers, divider, test  200     40
                                                          clock mux, soft resets
Total                                                     Including 68 pads, 10 SRAMs, scan   32,500  24,096
                                                          muxes and glue
=================  ==================  =================  ==================================  ======  =========

The plan counts cells before scan, clock tree and repair. The first synthesis gives 24,096 cells, of which
24,018 are standard cells with 0.383 mm2 of area. The sync search and the EFMPlus decoder came out well under
their plan. Placement adds the scan enable tree, repair buffers and tie cells for the flops without reset,
and gives 30,945 cells before the clock tree and the hold repair at the macro pins.

The FIR tap count is the sizing parameter. 16 taps are planned and 12 to 24 are accepted, set after the
first synthesis to bring the placed count nearest 31,000. One tap costs about 310 cells (4,000 um2), and
synthesis gives 22,945 cells at 12 taps, 24,096 at 16, 25,358 at 20 and 26,682 at 24. At 16 taps the
placed count is 30,945, while 14 taps would give about 30,300 and 18 about 31,600, so the tap count stays at
16. Function is neither padded nor cut to reach the figure.

1.2 Timing loops
----------------

Three loops are fixed in cycles and shape the RTL.

1. The sync compare over the 4 new bit offsets, all 16 patterns and the tolerance, together with the
   selection of the alignment, completes in one cycle. The 18-bit tail is common to all patterns, so its
   distance is counted once per offset and only the 14-bit heads are counted per pattern. Counts are kept
   as thermometer codes saturated at 4, which needs no carry chain. The compare has about 19 cell levels
   and takes 5.1 ns at the slow corner by the synthesis estimate with wires.
2. The wobble loop has one register each for the mixer, phase detector, loop filter, phase accumulator and
   sine lookup, on alternate steps. A mixer output reaches the sine registers four cycles later with the
   steps back to back, and the mixer uses them in the fifth (section 5.1).
3. The SRAM read leaves about 1 ns of the period after the access time of the macro at the slow corner.
   Each macro output ``A_DOUT`` is registered by clock-gated capture flops at its pins, and the ten-way read
   mux is a registered stage behind them.

2 Channel format
================

2.1 Frames, sectors and blocks
------------------------------

A sync frame is a 32-bit sync code followed by 91 codewords of 16 bits, 1488 channel bits in all. A sector
is 26 sync frames and carries 13 rows of 182 bytes. Frame f carries row f / 2 (integer division), bytes
(f mod 2) x 91 to (f mod 2) x 91 + 90. Row 12 of each recorded sector is its PO row. An ECC block is 16
sectors, so it holds 192 data rows and 16 PO rows.

The first four bytes of row 0 of each sector are its Data ID. Byte 0 is the sector information and bytes
1 to 3 are the 24-bit sector number, most significant byte first. Bytes 4 and 5 are the IED. The check
polynomial ID(x) = I0 x^5 + I1 x^4 + I2 x^3 + I3 x^2 + E0 x + E1 must be divisible by (x + 1)(x + alpha) over
GF(2^8) with the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02. The sector
position within the ECC block is s = sector_number[3:0].

Every row, data or PO, is an RS(182,172) codeword for the PI check. The syndromes are S_j = r(alpha^j) for
j = 0 to 9, with byte 0 of the row as the coefficient of x^181. The PI flag of a row is set when any S_j is
nonzero.

2.2 Sync codes
--------------

Eight sync codes SY0 to SY7 exist in two state variants each, which gives 16 patterns with index
i = 2k + v for code SYk. Variant 0 serves states 1 and 2 and variant 1 serves states 3 and 4. Each 32-bit
pattern is a 14-bit head, which differs between patterns, and an 18-bit tail common to all 16. The tail is
0b000100000000000001. It holds the 14T run (13 zeros between two ones), which data cannot contain, and it
ends on a one, so every sync code leads into state 1. Bit 31 is first in time. Any two patterns differ in
at least 4 bits, and a copy of any pattern shifted by 1 to 3 bits differs from every pattern in more than 3
of the overlapping bits, so a tolerance of up to 3 never matches a sync at a wrong offset. Data can imitate
a sync once the tolerance is 1 or more, since a single one inside the 14T run leaves two legal runs of 6
zeros. A hit in SEARCH is therefore confirmed in VERIFY.

The sync codes of the 26 frames of a sector follow the arrangement of the standard. The table below gives
the code of the even and the odd frame of each row.

=====  ===========  ==========
Row    Even frame   Odd frame
=====  ===========  ==========
0      SY0          SY5
1      SY1          SY5
2      SY2          SY5
3      SY3          SY5
4      SY4          SY5
5      SY1          SY6
6      SY2          SY6
7      SY3          SY6
8      SY4          SY6
9      SY1          SY7
10     SY2          SY7
11     SY3          SY7
12     SY4          SY7
=====  ===========  ==========

2.3 EFMPlus code
----------------

EFMPlus is an 8-to-16 code with four states, run-length limited to (2,10). Each state has a main table of
256 entries and a substitute table of 88 entries for bytes 0 to 87. The next state follows from the
trailing zeros of a codeword: 0 or 1 zeros lead to state 1, 2 to 5 zeros to state 2 or 3, and 6 to 9 zeros
to state 4. State 1 codewords start with at least 2 zeros and state 4 codewords with at most 1 zero.
Codewords of states 2 and 3 start with at most 5 zeros. In state 2 they have b15 = 0 and b3 = 0, and in
state 3 they have b15 = 1 or b3 = 1 (b15 is first in time).

Decoding does not depend on the state, except that a codeword whose next state is 2 or 3 may stand for two
bytes. The decoder resolves it from the following codeword with next_state3 = next[15] | next[3]. Only a
codeword with two different meanings uses next_state3, and every other valid codeword decodes to its byte
whatever follows. A codeword that is in no table is invalid and is decoded as an erasure. The code of this
build has 535 valid codewords, 209 of them with two meanings, and 23 words that obey the run-length rules
are left unused and decode as invalid.

2.4 Code tables and the standards
---------------------------------

The frame structure, the sync code arrangement and the construction rules of the code above are those of
ECMA-267 "120 mm DVD - Read-Only Disk", in its clauses on 8-to-16 modulation and on the sync code. The code
tables and the sync patterns in the chip are not the tables of that standard. They are the project's own
code, built by the published construction rules with the same size and structure, by the table generator
``model/tables.py``, which writes ``rtl/efmd_tables_pkg.sv`` and ``rtl/efm_decode_table.sv``. The chip as
built therefore does not decode a disc written with the standard's code. A product build substitutes the
standard's tables through the generator's table file input (``--table``), which is checked against the same
rules as the generated code.

The wobble formats of section 5 follow the structure of the address channels of ECMA-349 "Data Interchange
on 120 mm and 80 mm Optical Disk using +R Format" (ADIP) and ECMA-359 "80 mm and 120 mm DVD Recordable Disk
(DVD-R)" (land pre-pits). The address words carry the project's own CRC-16 check instead of the error
correction codes of those standards, so the address words of a written disc fail the check.

3 Data path
===========

3.1 Front-end capture
---------------------

The front-end inputs are captured on clk_fe by flops at the pads and written into an 8-entry asynchronous
FIFO of 17-bit words {lpp, wob[7:0], bits[7:0]} with Gray pointers and two-flop synchronizers. The read side
on clk_core uses a phase bit. With the phase at 0 and the FIFO not empty, a word is popped and the core sees
a step with the high nibble bits[7:4] and the wobble sample. In the next cycle the phase is 1 and the core
sees a second step with the low nibble bits[3:0] and no sample. With the phase at 0 and the FIFO empty the
core idles. Steps therefore come in pairs, exactly two per front-end word, and ``fe_bits[7]`` is the first
bit in time.

The write side is held flushed (every word dropped, pointers at 0) while the decode path is in reset or in
soft reset, and its pointer is cleared as the reset asserts, so no stale words are decoded after a release. A
word that meets a full FIFO is dropped and sets the sticky ``fifo_overflow`` flag, which crosses into clk_core
as a toggle.

3.2 Sync search
---------------

The search keeps the last 35 bits. At each step the 4 new bit offsets are compared with the 16 patterns.
The distance is the number of differing head bits plus the number of differing tail bits, and an offset
matches when the distance is at most the tolerance (``CTRL[1:0]``, 0 to 3). At one offset the lowest
pattern index that matches is taken, and among offsets the earliest in time wins.

The search has three states. SEARCH compares all 4 offsets at every step. VERIFY and LOCK compare only
the expected position, 1488 bits after the end of the last sync. A hit in SEARCH enters VERIFY, a hit in
VERIFY enters LOCK and a miss in VERIFY returns to SEARCH. In LOCK a hit clears the miss count, and a miss
counts up while the frame continues at the expected position (flywheel). The third consecutive miss
returns to SEARCH.

A hit with SY0 (index 0 or 1) sets the frame index to 0 and marks it known. Any other hit, and a flywheel
miss, advances a known frame index by one modulo 26. Entering SEARCH makes the frame index unknown. Words
are emitted only in VERIFY and LOCK with the frame index known. They are taken every 16 bits at the current
alignment, tagged with word index 0 and 1 for the two halves of the sync position and 2 to 92 for data
codewords 0 to 90, and with the frame index. The words of a frame start with its sync position. A SEARCH hit
on SY0 already sends its frame from word 0, so the Data ID of that sector is kept. No words are sent for the
frame at which the lock is lost.

The window has no reset. After a decode reset an offset takes part in the compare only once all 32 of its
bits have arrived, which is offset 0 at the 8th step and all four from the 9th. The state machine runs one
step behind the compare, on registered per-offset results. After a SEARCH hit, and after the miss that
returns to SEARCH, the other offsets of that step are not searched. The compare registers all 4 offsets at
every step, so the step after that miss is searched at all 4. A word leaves the sync search 3 cycles
after the step that completes it, and its byte leaves the decoder 1 cycle after the next word.

3.3 EFMPlus decoder
-------------------

The decoder holds the previous word. When a word arrives that follows the held one (same frame and index
plus one, or held index 92 and new index 0 of the next frame modulo 26), the held word is decoded if it is a
data codeword, with next_state3 taken from the new word. The output is one byte with its frame index, its
byte index (word index minus 2) and an erasure flag. An invalid codeword gives data 0x00 with the erasure
flag set. The table is the generated combinational module ``efm_decode_table``. It is looked up from the
sync search's ``word`` register in the cycle the word arrives. The decoder holds the word's two table entries
(9 bits for a codeword with one meaning, 17 bits for one with two) with its index and frame, so the next
word's next_state3 only selects between them. The held word is discarded only by reset, which clears its
valid flag, so the last codeword before a loss of lock is decoded only if the next word that arrives follows
it.

3.4 Sector placement
--------------------

The Data ID is checked when byte 5 of row 0 of a sector arrives. The decision follows the rules below, in
this order.

1. The sector number n is the received one if the ID check passes (section 4.1). Otherwise n is the expected
   number if that is valid (counted on), and the sector is ignored if it is not.
2. If a block is open and the last sector position was 15, the open block closes as complete. This covers a
   lost PO row of sector 15.
3. If a block is still open and n differs from the expected number, the open block is discarded (EMPTY,
   ``discarded_blocks`` plus one) and the sector is handled as if no block were open.
4. The expected number becomes n + 1.
5. With no block open and s = 0, an EMPTY block is opened (FILLING, its 208 row-written flags cleared, base
   n). Block A is taken when both are EMPTY. With s = 0 and no EMPTY block the whole sector is dropped and
   ``dropped_sectors`` counts it, and so is every following usable sector until a block opens at s = 0.
   With s not 0 and no drop pending the sector is ignored and waits for s = 0.

A block closes as complete (FULL, ``completed_blocks`` plus one) when the last word of row 207, the PO row of
the sector at position 15, is written. The expected number is invalid after reset. A sector whose row 0
does not reach byte 5 consecutively gets no ID check, so its rows are not written and the expected number
does not advance.

Rows are written as bytes arrive, one 64-bit word for every 8 bytes. A row is accepted only while its bytes
arrive consecutively from byte 0 of its even frame. Any other byte ends the row. The words already written
stay in the SRAM, but the row-written flag stays 0. At byte 181 the row status is written (word 22 with bytes
176 to 183, then word 23) and the row-written flag is set. Erased bytes are stored as 0x00. The PI
syndromes are 10 registers over GF(2^8), updated per byte and cleared at each row start.

4 Memory organization
=====================

4.1 Row storage
---------------

An ECC block is stored as 208 rows of 24 words of 64 bits. Word w of a row holds row bytes 8w to 8w + 7, with
byte 8w + k in bits [8k+7:8k]. The byte layout of a stored row is given below.

===========  ====================================================================================
Bytes        Content
===========  ====================================================================================
0 to 181     Row data, erased bytes as 0x00
182          Erasure count of the row (a row has 182 bytes, so the 8-bit count never saturates)
183          Status flags: bit 0 PI error, bit 1 IED error, bits 7 to 2 zero
184 to 191   Positions (0 to 181) of the first 8 erasures in order, 0xFF where unused
===========  ====================================================================================

The IED error bit is set only on row 0 of a sector whose Data ID failed its check and was counted on. The
check fails on a bad IED and on an erasure in any of bytes 0 to 5, since an erased byte has no known value.

4.2 Memory map
--------------

Rows are stored by logical index, so the host reads a block in order. The data rows of sector s go to rows
12s to 12s + 11 and its PO row goes to row 192 + s. Block A uses SRAMs 0 to 4 and block B uses SRAMs 5 to
9. Row r of block b lives in SRAM b x 5 + r / 42 at address (r mod 42) x 24 + w. The hardware forms the
address as {(r mod 42) x 3 + w[4:3], w[2:0]} with (r mod 42) x 3 from a 208-entry table, so no divider is
needed. The mapping of one block is given below (block B adds 5 to the SRAM number).

=====  ==============  ==========  ===============
SRAM   Rows            Words used  Addresses
=====  ==============  ==========  ===============
0      0 to 41         1,008       0 to 1007
1      42 to 83        1,008       0 to 1007
2      84 to 125       1,008       0 to 1007
3      126 to 167      1,008       0 to 1007
4      168 to 207      960         0 to 959
=====  ==============  ==========  ===============

A block takes 4,992 of its 5,120 words. The remaining words are never written or read in functional use.
The writer fills one block while the host link drains the other, so a write and a read never address the
same SRAM. An assertion in the frame buffer checks this.

4.3 Macro groups
----------------

The write path has two register stages from the row assembler to the macro pins. The second stage is
replicated per macro group, and the memory enables are one flop per macro. Each block address register
takes the read address while the host reads that block and the write address otherwise. The groups and the
layout slots of the macros are listed below.

=====  =====  ===========  ========  ==================================================
SRAM   Block  Group        Slot      Second-stage registers
=====  =====  ===========  ========  ==================================================
0, 1   A      south comb   comb_0/1  data_comb, address_a
2, 3   A      south comb   comb_2/3  data_comb, address_a
4      A      south comb   comb_4    data_comb, address_a
5      B      south comb   comb_5    data_comb, address_b_comb
6, 7   B      east arm     east_0/1  data_east, address_b_east
8      B      east arm     east_2    data_east, address_b_east
9      B      east arm     east_r    data_east, address_b_east
=====  =====  ===========  ========  ==================================================

Block A lies entirely in the comb, and block B takes the east end of the comb and the east arm, so the five
macros of each block are neighbours. The BIST drivers are replicated in the same two groups. The byte masks
``A_BM`` and ``A_BIST_BM`` are tied high, since every write is a whole 64-bit word, and ``A_DLY`` is tied
high.

4.4 Pipeline cycle counts
-------------------------

The cycle counts of the frame buffer are given below. Cycle 0 is the cycle in which the input is high at the
frame buffer port.

==================================  =======================================================================
Event in cycle 0                    Result
==================================  =======================================================================
Byte 8w + 7 of a row                Write request in cycle 2, stage 1 in 3, pins in 4, macro write at the
                                    end of 4
Byte 181 (row end)                  Status at the end of 3, word 22 requested in 4 and word 23 in 5, macro
                                    writes at the ends of 6 and 7, row-written flag and block completion
                                    at the end of 7
Byte 5 of row 0 (Data ID)           IED result at the end of 1, decision at the end of 2, block FILLING at
                                    the end of 3
``rd_req``                          Pins in 1, macro read at the end of 1, capture at the end of 2, mux
                                    register at the end of 3, ``rd_valid`` and data in cycle 4
                                    (RD_LATENCY = 4)
``block_done``                      Block EMPTY at the end of 0. The other block, if FULL, is taken for
                                    reading at the end of 1 (``block_ready`` in cycle 2) and stays FULL
``block_started``                   The block taken for reading is DRAINING at the end of 0 (its row 0
                                    starts in this slot)
==================================  =======================================================================

The row end sequence needs the next byte no earlier than 4 cycles after byte 181. The channel gives at
least 12, three words of 4 steps each. The
``block_ready`` signal of a completed block rises in cycle 9 after byte 181 when no block is being read.

5 Wobble channel
================

5.1 Pipeline
------------

The wobble channel advances only on steps. Step A is the step that carries a new sample, and step B follows
it in the next cycle. Every register is written on one kind of step only, and the configuration inputs are
read on step A only (coefficients at the multipliers, F at the phase accumulator, ``kp_shift``, ``ki_shift``
and ``disc_minus_r`` through hold registers). The behaviour therefore depends only on the sample sequence,
and a configuration write acts from a defined sample on. The pipeline of sample n is given below.

========  ==================================================  ======================
Step      Stage                                               Register
========  ==================================================  ======================
A(n)      Delay line shifts in the sample and the pre-pit     x[0] to x[TAPS-1]
          flag
B(n)      Pre-adder of the symmetric pairs                    pair[k], 9 bits
A(n+1)    One multiplier per pair, coefficients read here     product[k], 21 bits
B(n+1)    Sums of four products                               group[j], 23 bits
A(n+2)    Total, rounding and saturation                      y[n], 12 bits
B(n+2)    I/Q mixer                                           I[n], Q[n], 12 bits
A(n+3)    Wobble integration and phase detector               e[n], 16 bits
B(n+3)    Loop filter, lock polarity, symbol decision         P, z, flip, symbol
A(n+4)    Phase accumulator (F read here), word assembly      phase, word
B(n+4)    Sine lookup, address check, address event           sin, cos, outputs
========  ==================================================  ======================

The loop is formed by the mixer, detector, loop filter, phase accumulator and sine registers, one each. The
error of the last sample of a wobble, mixed at B(n+2), reaches the sine registers at B(n+4), and the mixer
uses them for sample n+3. The error of sample m thus acts on the phase of sample m+3, within the five
cycles allowed from the mixer input to the NCO phase that uses it.

5.2 Filter and loop
-------------------

The FIR is symmetric with TAPS taps (16 in this build) and 12-bit signed coefficients c[k], k = 0 to
TAPS / 2 - 1, with c[0] as the outermost pair. The output is
y[n] = sat12((sum of c[k] (x[n-k] + x[n-TAPS+1+k]) + 512) >> 10), with an arithmetic shift and
saturation to -2048 to 2047. The filter must have a positive gain at the wobble frequency, because the lock
polarity puts the NCO boundaries where the filtered wobble rises through zero.

The NCO phase is 24 bits. Each sample is mixed with the 8-bit sine and cosine of the top 8 phase bits from
a 256-entry table of round(127 sin(2 pi i / 256)), and I and Q are the products shifted right by 7. Sample n
is the last of its wobble when bit 23 of the phase falls (the NCO wraps). Two saturating 16-bit accumulators
sum I and Q over the wobble. At the last sample the wobble integral S is the I sum, and the phase error e is
the Q sum, negated when S is negative. The detector is thus a Costas detector on the wobble integrals, and an
inverted wobble gives the same error. Every other sample has e = 0.

The loop filter is P = (e << 12) >>> kp for the proportional path, and the integral z adds (e << 12) >>> ki
and is held within F / 64 (at most 131,071). The limit keeps noise from pulling the NCO out of the range
that the loop pulls back from. The phase accumulator adds F, P, z and the polarity flip as separate terms.

A Costas loop also rests half a turn away, which puts the wobble boundaries in the middle of the wobbles.
A 5-bit count rises at each wobble with S not negative and falls at each wobble with S negative, up to 15.
When it reaches -16 it returns to 0 and 2^23 is added to the phase once. A locked +R disc has at most 4
inverted wobbles in 93, so the count stays near 15.

5.3 Disc formats
----------------

The disc type is set by ``CTRL[2]`` (``disc_minus_r``), and the decoder that it does not select is held
cleared. The wobble arithmetic of both types is given below. One sample is one front-end word of 8 channel
bits.

======================  ================================  ====================================
Item                    +R (ADIP)                         -R (land pre-pits)
======================  ================================  ====================================
Wobble period           32 channel bits = 4 samples       186 channel bits = 23.25 samples
NCO word F              2^24 / 4 = 0x400000               round(2^24 x 8 / 186) = 721,601 =
                                                          0x0B02C1
Symbol                  ADIP unit of 93 wobbles (2976     Pre-pit frame of 8 wobbles (1488
                        bits, 2 sync frames)              bits, 1 sync frame)
Word                    52 units, unit 0 is the sync      52 frames, frame 0 is the sync
Word length             154,752 bits = 4 sectors          77,376 bits = 2 sectors
Word time at 16x        0.370 ms                          0.185 ms
Integral limit F / 64   65,536 (1.56 % of F)              11,275 (1.56 % of F)
======================  ================================  ====================================

On +R, wobbles 0 to 7 of a unit carry its symbol as polarities relative to the monotone wobble (N normal, I
inverted). The sync unit is I I I I N N N N, data 0 is I N N N N N I I and data 1 is I N N N I I N N, and
wobbles 8 to 92 are monotone. Without lock, the polarities of the last nine wobbles (the wobble before wobble
0, then wobbles 0 to 7) are compared with the three patterns after each wobble, and an exact match locks the
unit counter. Locked, the symbol is decided at wobble 7 from the integrals. The unit is a sync if the sum over
wobbles 1 to 3 is negative, and otherwise data with bit 1 if wobbles 4 and 5 less wobbles 6 and 7 sum to a
negative value. Both comparisons are strict, so a sum of exactly zero gives data and bit 0. A unit is good
when wobble 92 of the unit before is normal and its eight polarities differ from the pattern of its symbol in at most 2
places. Where its wobble 0 reads normal, that must be the one difference, and wobble 91 of the unit before
must be normal too. A bad unit counts a miss, and the fourth bad unit in a row unlocks the counter. A lock by the search
starts with three misses counted, so a bad first unit after it unlocks the counter at once.

The rule follows from the grids that are off by whole wobbles. On a clean disc every unit on such a grid is
bad, except a sync unit on a grid 6 wobbles early, whereas the 2-place tolerance alone passes data 0 as data 1
and data 1 as a sync on a grid 2 wobbles late, where the true wobble 0 falls on wobble 91. A filter that blurs
the single inverted wobble 0 of a data unit still leaves that unit good.

On -R, the pre-pit bits b2 b1 b0 sit at wobbles 0, 1 and 2 of a frame. A wobble has a pre-pit if ``fe_lpp``
is 1 in any of its samples, delayed by TAPS / 2 samples to line up with the filter. The bits 1 1 1 are the
word sync, 1 0 1 is data 1 and 1 0 0 is data 0. A frame matches when wobble 0 has a pre-pit, wobbles 3 to 7
have none and (b1, b0) is not (1, 0). A match locks the frame counter, a frame that does not match counts a
miss, and the fourth miss in a row unlocks it. A lock starts with three misses counted, as on +R, so a first
frame that does not match unlocks the counter.

The unit (+R) or frame (-R) whose match locks the counter is also decided as a symbol, so a sync that locks
starts a word.

5.4 Address words
-----------------

The 51 payload bits of a word (first received is bit 50) are address[23:0] in bits 50 to 27, aux[7:0] in 26 to
19, crc[15:0] in 18 to 3 and 3 reserved zero bits in 2 to 0, which are not checked. The check is CRC-16/CCITT
(polynomial 0x1021, initial value 0xFFFF, no reflection) over the 32 bits of address and aux, most significant
bit first. A sync symbol starts a word and drops any partial word. A data symbol where the sync is due is
taken as the sync, except the third in a row, which drops word sync until the next sync symbol. The word
assembler is cleared whenever the selected decoder is not locked.

The checker keeps a flywheel. A good word takes the received address and aux and clears the fly count. A bad
word while the fly count is at most 8 predicts the last address plus one, keeps aux and counts the fly count
up. A bad word with a higher fly count reports the received fields unchecked. The fly count saturates at 15
and is 15 after reset, and valid means a fly count of at most 8. One address event is made per completed word,
in the cycle after step B(n+4) of the last sample n of the wobble at which its last symbol is decided (wobble
7 of its last unit or frame).

5.5 Performance
---------------

The performance of the channel is given below. Lock from reset is measured at the ports on the RTL
(``scripts/lock_sweep.py``, 9.433 ns core, 19.1 ns fe_clk, clean input). Its figure is the least N such that
every data unit (+R) or data frame (-R) that starts N or more wobbles after the decode path leaves reset is
decided from its own wobbles, taken over 512 release points, one at every 1/512 of a wobble and spread over
the unit or frame. The other rows are measured on the reference model, which the RTL matches exactly
(``scripts/wobble_performance.py``, 8 start phases of 30 words each). Its lock time under a frequency error is
the last time the counter locks.

==========================================  ==============================================================
Case                                        Result
==========================================  ==============================================================
Lock from reset, amplitude 40 and 127       +R within 19 wobbles at 507 of 512 release points (17 at 508
                                            from ``rst_n``) and within 110 at the others (below). -R within
                                            42 wobbles from a decode soft reset, and 53 from ``rst_n``,
                                            after which the -R settings are written
Clean input, amplitude 40 to 127            +R every word after the first, -R every word after lock
+R, amplitude 40, Gaussian noise sigma 16   Every word after the first
+R, amplitude 40, sigma 32 (SNR -1 dB)      Most words (191 of 224), no wrong good address
-R, amplitude 40, sigma 48                  Every word after lock
Frequency error of 1 % either way           +R locks within 375 wobbles at amplitude 40 and 106 at 127, -R
                                            within 57
Full-scale uniform noise, 300,000 samples   No event and no hang, decoding resumes with the next word of a
                                            returning signal
==========================================  ==============================================================

At 5 of the 512 +R release points from a decode soft reset and at 3 or 4 from ``rst_n``, the search matches a
unit pattern 2, 6 or 7 wobbles off the grid while the loop still pulls in. These releases fall 76 to 85
wobbles into a unit, and one falls 3 wobbles in. The first unit after that lock is bad, so the counter unlocks
at its wobble 7 and the search locks on the unit after it. Every unit that starts 110 or more wobbles after the
release is decided, so the first whole word after a release (one whose sync follows a data unit that starts 19
or more wobbles after it) is good at every release point.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clocks are listed below with the names that the constraints use.

========  ==========================================  ==========  ====================================
Clock     Source                                      Period      Domain
========  ==========================================  ==========  ====================================
clk_core  pad ``clk``                                 9.433 ns    Core
clk_fe    pad ``fe_clk``, asynchronous                19.1 ns     Front-end capture, FIFO write side
clk_hc    pad ``hc_clk``, asynchronous                40 ns       Command receiver
clk_div   clk_core / 2 on the output of the test      18.866 ns   Host output stage
          clock mux behind the divider flop
clk_ho    generated on output port ``ho_clk`` from    18.866 ns   Forwarded host clock
          clk_div
========  ==========================================  ==========  ====================================

The divider is one flop toggling on clk_core and reset by the core reset. Its output passes the test clock
mux (``clock_mux``, kit cell sg13g2_mux2_2), which selects the divider with ``test_mode`` at 0 and clk_core
with ``test_mode`` at 1. A separate flop carries the divider phase to the core logic as ``div_phase``, which
is 1 in the clk_core cycle that ends with a rising clk_div edge. The core registers that feed the output
stage load only at the end of a cycle with ``div_phase`` at 0, which is the clk edge where clk_div falls.
They are then stable for one clk period before and after each rising clk_div edge, and the transfer is timed
as an ordinary one-period path of related clocks without an exception.

The asynchronous crossings are the front-end FIFO (Gray pointers, two-flop synchronizers), the command
handshake (request synchronized, packet held stable) and the reset synchronizers. Each crossing path is
bounded by one core period without clock latency, and its hold check is not timed.

6.2 Resets
----------

The chip reset ``rst_n`` asserts asynchronously in every domain. The core, front-end and command domains
release it through their own two-flop synchronizers (``rst_core_n``, ``rst_fe_n``, ``rst_hc_n``). The output
stage on clk_div takes ``rst_div_n``, a flop on clk_core that releases at a clk edge halfway between two
rising clk_div edges. Its release is therefore a timed clk_core to clk_div path, and no synchronizer sits on
clk_div, whose flops see no clock while the divider is held in reset. The command domain also takes
``hc_rst_n``, so rst_hc_n is the synchronized AND of ``rst_n`` and ``hc_rst_n``.

Two soft resets are set by the RESET command. ``decode_soft`` holds the decode path and ``host_soft`` holds
the host link. They are made in registers on clk_core, so decode_rst_n (rst_core_n and not decode_soft) and
host_rst_n (rst_core_n and not host_soft) change only on clk edges, one clock after the request, and never
glitch. Soft resets are inactive after ``rst_n``, so decoding starts at once with the default configuration.

The release after ``rst_n`` rises is given below, counting the rising edges of each clock from the rise.

========================  ====================================  ====================================
Reset                     Released after                        First active edge
========================  ====================================  ====================================
rst_core_n                clk edge 2                            clk edge 3
decode_rst_n, host_rst_n  clk edge 3                            clk edge 4
rst_div_n                 clk edge 4 (a falling clk_div edge)   clk edge 5 (a rising clk_div edge)
rst_fe_n                  fe_clk edge 2                         fe_clk edge 3
rst_hc_n                  hc_clk edge 2                         hc_clk edge 3
========================  ====================================  ====================================

Each reset, its minimum length and its effect alone are given below.

=================  ================================  ==========================================================
Reset              Minimum length                    Effect alone
=================  ================================  ==========================================================
``rst_n``          Low for 100 ns and 2 periods of   Every domain: configuration registers to reset values,
                   every running clock (clk,         soft resets off, sticky flags, counters and pending STATUS
                   fe_clk, hc_clk)                   requests cleared, both blocks EMPTY, expected sector
                                                     number invalid, any BIST aborted.
``hc_rst_n``       Low for 2 hc_clk periods (80 ns)  Command receiver only (framing, request, drop notice). The
                                                     packet hold register is kept, and the core, the
                                                     configuration and the output are not touched.
Decode soft reset  1 clk cycle at any fe_clk period  FIFO write pointer cleared and write side flushed, FIFO
                   and with fe_clk stopped           read side, sync search, EFMPlus decoder, wobble channel and
                                                     sector placement held, expected sector number invalid and
                                                     a pending sector drop cleared. A FILLING block becomes
                                                     EMPTY and is not counted as discarded. FULL and draining
                                                     blocks, counters and configuration are kept.
Host soft reset    1 clk cycle                       Host link held, outputs 0 from the next rising clk_div
                                                     edge. The draining block becomes EMPTY and its remaining
                                                     rows are not sent. FULL blocks are held and drain in
                                                     completion order after release. A block is draining from
                                                     the slot in which its row 0 starts, so a block that is
                                                     only being read ahead stays FULL. Address events are
                                                     dropped, and STATUS requests wait for the release.
=================  ================================  ==========================================================

Every flop asserts its reset asynchronously, so the minimum length of ``rst_n`` only has to let each
synchronizer see the reset at a clock edge. The length of ``hc_rst_n`` covers the core, which drops its
acknowledge within 3 clk cycles after the request falls, before the receiver leaves reset. The decode soft
reset clears both FIFO pointers as it asserts, and the write side stays flushed until the second fe_clk edge
after the release, so one clk cycle is enough whatever fe_clk does. A soft reset commanded by RESET always
meets its minimum, because two accepted commands are at least 7 hc_clk cycles apart. The host soft reset needs
one cycle, since read data of requests issued before it are ignored. While BIST runs both soft resets are held
active in hardware, and a release given during BIST takes effect when BIST ends.

In test mode every synchronizer is bypassed, so every domain reset, ``rst_div_n``, ``decode_rst_n`` and
``host_rst_n`` equal ``rst_n``, ``hc_rst_n`` is ignored and the soft resets have no effect. A chain that
passes through the last stage of a synchronizer then cannot clear a domain during shift. Each bypass is a
kit multiplexer cell behind the wrapper ``reset_mux``, selected by ``test_mode``, so that ``rst_n`` is
connected to a clear only through that cell's bypass input (finding R23).

6.3 Modes
---------

The timing modes are listed below.

=======  ============================================  ==============================================
Mode     Case analysis                                 Clocks
=======  ============================================  ==============================================
func     ``test_mode`` = 0, ``scan_en`` = 0,           As in section 6.1
         ``A_BIST_EN`` = 0
shift    ``test_mode`` = 1, ``scan_en`` = 1            clk_core, clk_fe and clk_hc in phase at 40 ns
                                                       (25 MHz), clk_div replaced by clk_core through
                                                       the test clock mux, clk_ho forwarded from it
bist     ``test_mode`` = 0, ``scan_en`` = 0,           As in section 6.1
         ``A_BIST_EN`` = 1
capture  ``test_mode`` = 1, ``scan_en`` = 0            As in shift; one of clk_core, clk_fe and clk_hc
                                                       pulses in each capture cycle (section 9.2)
=======  ============================================  ==============================================

Synthesis and layout use the functional constraints with ``scan_en`` free, so that the shift paths it
selects are buffered and repaired. The scan input paths are cut outside shift mode.

7 Throughput
============

The core takes 4 channel bits per cycle, 424 Mb/s at 106 MHz. The largest offered rate is 418.56 Mb/s
(16 x 26.16 Mb/s), a front-end clock of 52.32 MHz (19.113 ns) with 8 bits per edge. The core takes one word
in two cycles, so it is idle for at least 1 - 2 x 9.433 / 19.113 = 1.29 % of its cycles at that rate. The
sustained workload drives ``fe_clk`` at 19.1 ns (418.85 Mb/s), which leaves an idle share of 1.23 % against
a required minimum of 1 %. The testbench measured 418.85 Mb/s over 283 whole frames between two sync codes
1.005 ms apart, and an idle share of 1.22 %.

The FIFO is read faster than it is written, so it runs near empty. A word written on clk_fe is seen by the
core after the write pointer synchronizer (at most 3 core cycles), and is popped within 2 further cycles.
The write side sees the pop after the read pointer synchronizer (at most 3 fe_clk cycles), so it counts at
most about 6 entries in use, within the 8 entries of the FIFO. The units behind the FIFO never stall. On the
unit testbench at 19.1 ns over 20,000 words the FIFO never held more than 2 words.

The frame buffer writes about one word every 33 cycles and the host reads one word every 8 cycles while it
drains. A block fills in 16 x 26 x 1488 bits / 418.56 Mb/s = 1.479 ms. A row packet takes 97 transfers and at
least one idle cycle on the 53 MHz host clock, so a block drains in 208 x 98 x 18.866 ns = 0.385 ms. The
host link is busy about 26 % of the time with rows, so a block completed while the other drains waits at
most 0.385 ms, well before the next block completes. Address packets (3 transfers every 0.185 ms at most)
and status packets take a negligible share.

7.1 Virus run
-------------

The power workload is the testbench's virus run (``+test=virus``). ``fe_clk`` runs at 19.1 ns and carries
random channel bits between valid sync codes and Data IDs, and the wobble input carries uniform noise. The
stream is built by ``model/stimulus.py`` in three blocks, listed below with the block buffer and its SRAMs.

=====  ===========  ==========================================  ====================================
Block  Buffer       Sectors                                     Host link
=====  ===========  ==========================================  ====================================
1      A (0 to 4)   16 sectors of two frames, Data ID only      Idle, block complete after 0.12 ms
2      B (5 to 9)   16 whole sectors                            Drains block 1
3      A (0 to 4)   16 whole sectors                            Drains block 2
=====  ===========  ==========================================  ====================================

The first block completes at the Data ID of the next sector (rule 2 of section 3.4), which is the earliest
that a drain can start. Its rows go out as not written, but every one of its 4,992 words is read. The run
prints the start of the first row packet of block 1 and of block 3 as ``power_from_ns`` and ``power_to_ns``,
and the ``[power]`` window of the sign-off configuration names them. The window holds two block periods of
26 x 16 x 186 x 19.1 ns = 1.478 ms, in which block B and then block A fill once at the full channel rate while
the other drains once, in the first 0.385 ms of each period. A block drains only when it is full, so this is
the longest share of drain while fill that the design allows. The first fill of a whole block, with the host
link idle, is never inside the window.

The run fails if the channel rate measured over 283 frames from frame 20 is below 418.56 Mb/s, if the idle
share is below its floor (1 % at 9.433 ns, section 16.1), on a FIFO overflow, on any row packet that differs
from the model, if fewer than three blocks complete or a sector is dropped or a block discarded, or if the
window differs from two block periods by more than 1 % or does not hold the whole drain of block 2. It
simulates 3.08 ms (326,622 core cycles). In the development run on the release 1.0 layout the window ran from
121.7 us to 3,077.2 us, and each SRAM took 1,008 writes and 1,050 reads in it (960 and 1,000 for SRAMs 4 and
9), 25 reads for each row.

8 Memory BIST
=============

The BIST controller ``mbist`` runs March C- over all 1024 words of all ten macros in parallel, through the
BIST ports of the macros with common address, data and controls. The elements are up (w0), up (r0, w1), up
(r1, w0), down (r0, w1), down (r1, w0) and up (r0), with data backgrounds of all zeros and all ones. Each
element takes one operation per cycle on all macros, 10,240 operations in all. Read data are compared per
macro from the capture flops, three cycles after the read is issued. A read whose capture does not come back
counts as a mismatch in every macro. The result is a pass or fail flag and a 10-bit fail map, one bit per
macro.

BIST is accepted only while both soft resets are active and the frame buffer pipelines are empty
(``fb_busy`` = 0). The sequence is given below, with the accepted start pulse in cycle S.

====================  ==================================================  ==============================
Cycles                Controller                                          Macro pins
====================  ==================================================  ==============================
S+1                   Entry: BIST active, soft resets held, running       ``A_BIST_EN`` 0, enables 0
S+2, S+3              ``A_BIST_EN`` requested, enables held low           ``A_BIST_EN`` rises in S+3,
                                                                          enables low in S+3 and S+4
S+4 to S+10243        March, 10,240 operations                            S+5 to S+10244
S+10244               Enables low, ``A_BIST_EN`` still 1                  Last cycle with ``A_BIST_EN`` 1
S+10245, S+10246      ``A_BIST_EN`` released, enables held low            ``A_BIST_EN`` falls in S+10246,
                                                                          enables low in S+10246, S+10247
S+10247               Last compare, both blocks marked EMPTY
S+10248               Done, fail and fail map final, soft reset hold
                      released
====================  ==================================================  ==============================

``A_MEN`` and ``A_BIST_MEN`` are low in the last cycle before every change of ``A_BIST_EN`` and in the first
two after it, which covers the one cycle on each side that the macro requires. An assertion in
``sram_1024x64`` checks it. BIST takes 10,248 cycles from the start pulse to done (96.7 us), within the
limit of 10 x 1024 + 16 = 10,256 cycles. The soft resets stay held until the macro ports are back on the
functional side and quiet.

9 Test
======

The chip has full scan with 16 chains. The scan inputs are the core side of the ``fe_bits[7:0]`` pads
(chains 0 to 7) and of the ``fe_wob[7:0]`` pads (chains 8 to 15). The scan outputs reach ``ho_data[15:0]``
through 16 kit mux cells ``u_scan_mux_<i>`` in ``efmd_chip`` (A0 the functional output, A1 the chain end,
S ``test_mode``). The core port ``scan_out`` is tied to 0 in the RTL. The layout flow replaces every flop by
its scan twin after macro placement, stitches the chains after global placement and connects their ends to
the A1 pins.

Each chain stays in one clock domain, so no lockup latches are needed. The flops of the clk_div output stage
see clk_core through the test clock mux in test mode and join core chains. Within a domain the flops are split
into groups of equal size by position, each group goes to the free chain whose ends lie nearest, and the chain
is ordered by nearest neighbour from its scan input. No chain ends on the first stage of a synchronizer.
``scan_en`` reaches the SCE pins of the scan flops through a buffer tree of fan-out at most 8, which the
timing-driven placement builds. The chains of the released layout are listed below, 4,050 flops in all (the
layout's chain report of release 1.10, run 64).

=====================  ==========  ============
Chains                 Domain      Flops each
=====================  ==========  ============
0, 2 to 7, 9 to 15     clk_core    272
1                      clk_fe      174
8                      clk_hc      68
=====================  ==========  ============

Large enabled register groups are clocked through ``clock_gate`` (kit cell sg13g2_slgcp_1): the FIR delay
line and coefficients, the configuration registers, the row assembly word, the BIST data and the capture
flops of each SRAM. Every clock gate has its SCE pin on ``scan_en``, so all gated flops shift. The
synchronizer bypass of section 6.2 keeps every domain out of reset during shift.

9.1 Scan test procedure
-----------------------

The tester runs every vector in one 40 ns cycle (25 MHz). Inputs other than the clocks change at 0 ns, outputs
are strobed at 20 ns, and a clock that the vector pulses rises at 24 ns and falls at 34 ns. The inputs then
change 16 ns after the previous clock edge and the outputs are strobed 4 ns before the next one, which are the
budgets of the shift and capture constraints. ``test_mode`` is high for the whole test, ``rst_n`` is high after
the setup, and ``hc_rst_n`` is held high although test mode ignores it. The procedures are listed below.

===============  ======  =====================================================================================
Procedure        Cycles  Vectors
===============  ======  =====================================================================================
test_setup       6       ``scan_en`` high, no clock; ``rst_n`` low for 4 cycles, then high for 2
load_unload      273     One cycle with ``scan_en`` high and no clock, then 272 shift cycles that each apply
                         the next scan-in bit of every chain, strobe the chain ends on ``ho_data`` and pulse
                         all three clocks
capture_<clock>  2       ``scan_en`` low and the pattern's inputs with no clock, then the strobe of the
                         pattern's outputs and a pulse of the one capture clock
===============  ======  =====================================================================================

A chain of length L keeps the last L bits of a load, so the shorter chains take their data in the last L of
the 272 shifts. Before shift j a chain end shows the cell j places from it, so the unload of a chain of length
L is compared for its first L strobes. The unload of each pattern overlaps the load of the next, and one
load_unload follows the last pattern.

9.2 Capture clocks
------------------

Each pattern pulses exactly one of ``clk``, ``fe_clk`` and ``hc_clk`` in its capture cycle, and the other two
stay low. A path between clk_core, clk_fe and clk_hc therefore never launches and captures at one edge in test
mode, and the capture constraints keep only the crossings' setup bound of one 40 ns period. Within clk_core the
host output registers sit behind the test clock mux and its delay chain, so their capture edge is late against
the core registers (findings R31 and R35), and the capture mode times those paths in full. The flops of the
pulsed domain load their D input, or hold where their clock gate is off; the other domains hold. The SRAMs
are clocked through the load, so their outputs in the capture cycle are those that the last shift edge left.
Where that edge writes with the read enable high (the bit masks are tied high), an SRAM's output equals its
data input at the edge, a function of the state one shift before the end of the load with ``scan_en`` high,
and the generator uses that value; the SRAM clock leads the registers, so the macro samples the values from
before the edge. Every other SRAM output is unknown, and every register and output that it reaches is masked
in that pattern.

9.3 Scan patterns
-----------------

The stuck-at patterns are made by the project's own generator and fault simulator (``dft/``), from the final
netlist. Faults sit on every pin of every standard cell and are collapsed by equivalence. Pads, bond pads and
SRAM macros are boxes whose pin faults are counted apart. Random patterns with fault dropping come first,
deterministic patterns for the faults they leave follow, and the set is compacted. The patterns are written in
STIL (IEEE 1450), from which the testbench takes its vectors. The figures of the released netlist (final
netlist of releases 1.8 to 1.10) are given below, from the generator's coverage report in run 64, the
recording run of release 1.10 (``runs/23_release_1_10.rst``).

==========================================  ===========================================
Item                                        Value
==========================================  ===========================================
Patterns                                    2,106 (clk 2,031, fe_clk 51, hc_clk 24)
Test length                                 579,429 cycles, 23.18 ms at 25 MHz
Stuck-at faults, uncollapsed / collapsed    231,712 / 140,024
Fault coverage, collapsed                   91.89 %
Test coverage, collapsed                    98.17 % (target at least 95 %)
Lowest unit                                 frame_buffer, 94.6 % test coverage, held
                                            down by the SRAM shadow (2,158 of its
                                            45,093 collapsed faults; 2,159 in the
                                            chip, 1,280 of them reaching only the
                                            tied bit masks and 318 only address or
                                            delay inputs)
==========================================  ===========================================

Test coverage counts the detected faults over all faults less those that are tied, blocked by the test
constants, on spare cells, unused or redundant. Faults in the SRAM shadow and aborted faults stay in its base.
Faults that stop or corrupt every shift are counted as detected by the chain test. The classes, the figures of
each unit and the box faults are in the generator's coverage report (``make patterns``,
``build/atpg/coverage.rst``).

The memories are tested by the BIST of section 8, started by a command packet. Scan shift through every
chain, every scan pattern and a BIST run are simulated on the final netlist in zero delay, and the chain
flush, the first patterns of each capture clock and the BIST run with the layout's delays (section 16.2).

9.4 Scan enable timing
----------------------

``scan_en`` changes only in a vector that pulses no clock (section 9.1), so a change has 64 ns before the next
rising edge of any clock and comes 16 ns after the last one. ``make scan-enable`` times it from its pad to each
of the 4,105 SCE pins (3,743 sg13g2_sdfrbpq_1, 303 sg13g2_sdfrbpq_2 and 59 clock gates) at the slow and fast
corners, on the layout and parasitics of the sign-off run. Its constraints (``constraints/checks/scan_enable.sdc``)
build the test clocks of shift mode, give ``scan_en`` an input delay of 16 ns against clk_core, and place the
setup check two periods after the launching edge and the hold check at it. That multicycle rests on the test
procedure, and the scan pattern testbench stops on a vector that changes ``scan_en`` while it pulses a clock
and on a clock edge less than 64 ns after a change. The check fails on an SCE pin that is not reached or not
timed, on a pin count other than the netlist's, on a tree net without parasitics and on negative slack. Its
results on the released layout are given below.

======  ==================  =================  ==============================  ==============================
Corner  Worst setup slack   Worst hold slack   Latest arrival at an SCE pin    Earliest arrival
======  ==================  =================  ==============================  ==============================
slow    +60.747 ns          +13.901 ns         3.007 ns                        0.562 ns
fast    +61.464 ns          +15.109 ns         1.781 ns                        0.248 ns
======  ==================  =================  ==============================  ==============================

The layout flow constrains ``scan_en`` otherwise. ``constraints/flow.sdc`` leaves it free with half a core
period (4.716 ns) of input delay against clk_core, so that the layout buffers it, and the crossing bound of
one core period then applies to its paths into the clk_fe and clk_hc registers. The flow's final report
therefore gives ``wns_slow_ns`` -0.808 ns and ``tns_ns`` -166.253 ns, all on the paths from ``scan_en`` to
the SCE pins of clk_fe and clk_hc registers and clock gates (``tns_no_scan_ns`` is 0). The test procedure makes
no such requirement.
The design's own figure in that report is ``wns_no_scan_ns`` +0.504 ns (sign-off: +0.531 ns). The flow's
constraint moves to the procedure's window with the next layout.

10 Pinout
=========

The chip has 68 pads: 48 signal pads, 6 core VDD, 6 core VSS, 4 IOVDD and 4 IOVSS. Inputs use
sg13g2_IOPadIn and outputs sg13g2_IOPadOut16mA. Pad instances are named ``u_pad_<port>`` (bus bits as
``u_pad_fe_bits_3``) and supply pads ``u_pad_vdd_<n>``, ``u_pad_vss_<n>``, ``u_pad_iovdd_<n>`` and
``u_pad_iovss_<n>``. The floorplan places a 70 um x 70 um bond pad (bondpad_70x70) 5 um along each pad cell,
just outside its outer edge, in the pad cell's orientation, and the chip's terminals lie on the bond pads. The
pad order of each edge is given below, west and east from south to north, south
and north from west to east.

=======  ======  ==================================================================================
Edge     Pads    Order
=======  ======  ==================================================================================
West     14      fe_clk, fe_lpp, fe_wob_0 to fe_wob_3, iovdd_0, iovss_0, fe_wob_4 to fe_wob_7, vss_0,
                 vdd_0
South    25      fe_bits_0 to fe_bits_7, vdd_1, vss_1, hc_clk, hc_valid, hc_data_0 to hc_data_3,
                 hc_rst_n, iovdd_1, iovss_1, clk, rst_n, vdd_2, vss_2, test_mode, scan_en
East     25      vdd_3, vss_3, ho_data_0 to ho_data_7, iovdd_2, ho_valid, ho_clk, ho_start, iovss_2,
                 ho_data_8 to ho_data_15, vdd_4, vss_4
North    4       vdd_5, vss_5, iovdd_3, iovss_3
=======  ======  ==================================================================================

Each pad takes an equal share of the span of its edge, and IO filler lies between the pads. The west pads
span 330 to 1780 um, below the reserved corner, and the north pads span 1800 to 2200 um, east of it. The
south and east pads span 330 to 3250 um. The position of every pad is listed in ``doc/pinout.rst``. The pad sites of the reserved corner hold IO filler, so no supply
enters there. ``clk`` sits on the south edge near the centre of mass of the L, and ``ho_clk`` sits in the
middle of the host output bus with its data and control pads on both sides.

11 Floorplan
============

The die is 3.58 mm x 3.58 mm. Its north-west quarter is reserved for analog that a later revision integrates.
It is blocked for placement and obstructed on every routing and cut layer, its pad sites hold IO filler, and
no supply enters it. The corner takes the same density fill as the rest of the die, which is Activ and GatPoly
fill and floating metal fill on Metal1 to TopMetal2, made when the GDS is written. The kit's minimum densities
apply in every window of the die (for example 25 % of Metal1 in each 800 um window, rule M1Fil.h), and a bare
corner of about 1.5 mm on a side would fail every window inside it. The fill is connected to nothing, so it
brings no supply into the corner, and the blockage and obstructions keep out only the design's cells and
wires. The revision that places analog there brings its own layout in place of this fill and marks with the
kit's no-fill layers what must stay clear of fill. The Activ and GatPoly fill is one tile on a 5 um raster:
a 3.4 um Activ square with a 4.0 um x 2.4 um GatPoly plate across it, which runs 0.3 um past two sides of the
square (the kit's end cap of GatPoly fill over Activ fill is 0.18 um) and stays 0.5 um inside the other two.
The core is an L around that corner. The floorplan follows
the data flow from the front-end pads in the south west to the host pads on the east edge.

11.1 Core size
--------------

Utilization is counted as standard cells and macros over the L, which is the core box less the reserved
corner. The ten macros take 10 x 784.48 um x 336.46 um = 2.639 mm2. After placement at 16 FIR taps the design
has 30,945 standard cells with 0.505 mm2, scan flops, tie cells and repair buffers included. At 53 % the L
must be (2.639 + 0.505) / 0.53 = 5.93 mm2.

The IO rows stand 140 um inside the die edge and the pads are 180 um deep, so the pad ring ends 320 um inside
the die edge. The core box keeps 40 um more for the supply ring, so its edge E is the die edge less 0.72 mm.
The reserved quarter has its corner at the die centre, which is also the centre of the core box, and the L
keeps a band of 40 um off it for the ring. The cut is then (E / 2 + 0.04 mm)^2 and each arm of the L is
E / 2 - 0.04 mm wide. The three outlines that were laid out are compared below.

========================================  ================  ==============  ==============
Item                                      3.4 mm trial die  3.55 mm die     3.58 mm die
========================================  ================  ==============  ==============
Core box edge E (die less 2 x 0.36 mm)    2.68 mm           2.83 mm         2.86 mm
Cut (E / 2 + 0.04 mm)^2                   1.90 mm2          2.12 mm2        2.16 mm2
L = E^2 less the cut                      5.27 mm2          5.88 mm2        6.02 mm2
Arm width E / 2 less 0.04 mm              1.30 mm           1.37 mm         1.39 mm
Utilization over the L                    59.8 % (placed)   54.3 % (run 4)  53.2 % (run 6)
========================================  ================  ==============  ==============

The first placement used a trial die of 3.4 mm and reached 59.8 %. The routed layout of the 3.55 mm die
reached 54.3 %, because the clock tree, repair and scan add area after placement. At the RTL freeze the
routed design had 0.551 mm2 of standard cells, and (0.551 + 2.639) / 0.53 = 6.02 mm2 gives the L of a
3.58 mm die, which is the outline of this design. Its die area of 12.82 mm2 is within the specification's
12.84 mm2.

11.2 Macro placement
--------------------

The SRAMs line the inner edges of the L and surround its inside corner. All signal pins of a macro are on
Metal2 along its long bottom edge. Six stand rotated in a comb along the south arm under the reserved corner,
in three pairs whose pin edges face a shared channel of 100 um (R90 with pins east, R270 with pins west).
Rotated, a macro is 336.46 um wide and 784.48 um tall. The comb width is derived below.

==================================  ==========================================
Item                                Width
==================================  ==========================================
6 macros x 336.46 um                2018.76 um
3 pin channels x 100 um             300 um
2 gaps between pairs x 20 um        40 um
Comb                                2358.76 um
Clearance at the west core edge     20 um
Passage to the east core edge       481 um (301 um on the 3.4 mm trial die)
==================================  ==========================================

The comb starts 20 um from the west core edge and its tops stand 10 um under the inner edge of the L. The
passage at its east end carries the write data of block B and the read data into the east arm.

Four macros lie in the east arm next to the reserved corner. SRAM 9 is rotated (R90) 20 um from the inner
edge, with its pins east into a 100 um channel. SRAMs 6 (MX, pins north) and 7 (R0, pins south) are
unrotated and face a shared 100 um channel, and SRAM 8 (R0) stands above them with 120 um under it. Across the
arm this takes 20 + 336.46 + 100 + 784.48 = 1240.94 um of the 1.39 mm arm, which leaves 149 um east of the
macros (59 um on the trial die). The slots are given from the west core edge or from the inner edge of the L,
so they follow a change of the die.

11.3 Bands
----------

The front-end capture is held in a 300 um x 300 um region at the south-west core corner, next to its pads, and
the host output flops in a 60 um strip along the east core edge. The wobble channel and the sync search sit in
the south band below the comb, west of the centre, and the EFMPlus decoder in the middle comb channel. The
command port, clocks and resets, status and host link sit in the south-east band, and the frame buffer control
and write pipeline in the channels of the east arm. The SRAM pin registers and capture flops stand in the comb
and east-arm channels at the macro pins, and the BIST spreads along the macros. Only the front-end and host
output regions are fixed, and the placer puts the other units. A region for the decode units below the comb
cost 1.9 ns of slack and was dropped.

The SRAMs draw little current in the sustained workload, and the inside corner of the L is the point
farthest from any supply pad. Placing the memories there and the busy logic next to the pads keeps the
worst drop low.

11.4 Spare cells
----------------

Spare cells let a later revision change the logic in the metal layers alone. The usual share is about 1 % of
the standard cells, which is about 350 of the 34,842 cells of the release layout. The spares stand in groups
where such a change is most likely to be needed, which is among the core registers and at the SRAM pins.

The clk_core registers, on the free clock or behind a clock gate, are split at placement into compact
groups of about 350, and one spare group goes to the centre of each. The release 1.5 layout has 3,786 such
registers, which gives 11 groups. Four more groups stand along each of the three pin channels of the comb,
at 1/8, 3/8, 5/8 and 7/8 of the macro height, since the SRAM pin registers and capture flops fill those
channels. The mix of a group is given below.

==============  ==============  =====  ===================================================
Function        Cell            Count  Use
==============  ==============  =====  ===================================================
NAND            sg13g2_nand2_2  3      Gating and decoding, and with NOR most logic fixes
NOR             sg13g2_nor2_2   3      As NAND
Inverter        sg13g2_inv_2    2      Polarity
AND-OR-invert   sg13g2_a21oi_1  1      Set or clear terms
AND-OR-invert   sg13g2_a22oi_1  1      Two-way select or a mux in another polarity
Mux             sg13g2_mux2_1   1      Select
Buffer          sg13g2_buf_4    2      Long new wires and added load
Flop            sg13g2_dfrbp_1  2      A missing state bit, with reset and both outputs
==============  ==============  =====  ===================================================

Every input is tied low to sg13g2_tielo, at most 8 inputs to a tie cell as the cells' fanout limit allows,
so the 32 inputs of a group take 4 tie cells. Every output is left open. The spare flops are plain flops, not
scan flops, and join no chain. With their clock, data and reset pins tied low they hold reset and carry no
clock, and the timer reports their clock pins as unclocked, which the layout check accepts for them alone.
The 23 groups hold 345 spare cells and 92 tie cells, 437 cells and 6,468 um2 in all (placement of release
1.5). Utilization counts them as standard cells, so they add 0.11 percentage points over the L.
``scripts/utilization.py`` prints their share beside the total, and the placement report gives them as
``spare_cells`` and ``spare_area_um2`` within its cell count and area.

The groups are created once the placement is legal and are legalized, which moves a group by up to 175 um
where its centre falls on a macro (placement of release 1.5). The groups are then locked, so that no later
legalization moves them, and the
gates and tie cells are kept from repair. The flops are not, because the tree builder stops on a flop that
repair may not touch; they have no timing path, so no repair changes them. Each cell is named
``spare_<group>_<cell>_<n>`` (``spare_core03_nand2_1``, ``spare_comb12_flop_0``), with the register groups
``core00`` to ``core10`` and the comb groups ``comb<channel><place>``.

12 Power grid
=============

TopMetal2 (horizontal) and TopMetal1 (vertical) carry the grid as a core ring around the L and a mesh over it,
fed from the 6 VDD and 6 VSS pads. The ring is 10 um wide, 3 um apart and 4 um off the core. Two TopMetal2
lines of which one is wider than 5 um keep 5 um apart where they run side by side over more than 50 um
(TM2.bR), so on TopMetal2 (the south and north arms and the inner edge beside the reserved corner) the VDD
ring, the outer one, is 8 um wide, narrowed on the side that faces the VSS ring, but for its full width
over each of its TopVia2 arrays, which no part of the strip reaches for more than 50 um. The grid tool
rings the bounding box of the core and leaves the ring open at the reserved corner, so the layout closes each
ring along the two inner edges of the L at the same distance from the core, with vias wherever the new edges
cross straps of their own net. The mesh straps are 75.6 um apart on both layers, 18 um from the core's edge,
6 um wide on TopMetal1, which also carries signals, and 20 um wide on TopMetal2, which carries the supply
alone. Each VDD pad on the south and north edges joins the outer ring on TopMetal2 and each VSS pad the inner
ring on TopMetal1, with straps of 16 um to 22 um, 6 um apart, since the kit asks for slits in TopMetal1 and
TopMetal2 wider than 30 um. For the same reason a strap that runs beside a ring edge of its own net closer
than 5 um is narrowed there, and a spacing past the edge's ends, to keep 5 um from it wherever strap, gap and
ring would together be wider than 30 um. A narrower pair has its gap filled when the gap is under the layer's
spacing. No via lies under a bond pad: the bond pad and its pad cell join their own metal layers, and the grid
takes the supply from the pad cell's rails. Nor does a grid via lie where a pad cell's supply pin has
TopMetal1 and TopMetal2 shapes over one another, as on the core-side rail of each VDD pad: the pad cell joins
them with TopVia2 cuts of its own, which the grid's cuts would meet (rules TV2.a and TV2.b). Over the standard cells a second set of 6 um TopMetal1 straps
stands 10 um east of each mesh strap of the other net, so each net has a strap, with its via stacks down to
the rails and up to TopMetal2, every 27.8 um and 47.8 um in turn. The grid tool cuts these straps at the SRAM
halos, the reserved corner and its band as it cuts the mesh, and a strap that starts in the band goes. They
carry the current of release 1.2's hot spots, which a metal-only change (release 1.3) had cleared with straps
at the same places. The grid tool keeps every strap clear of the other net's by twice the layer's spacing,
which asks for a shift of at least 9.3 um. Below the L's inner edge, where the south arm holds the sync
search, the wobble channel and the pin channels of the SRAM comb, each Metal1 rail has a via stack at most 40
um from the next one and at most 20 um from its end. A 6 um TopMetal1 strap of the rail's net is added at the
middle of every longer segment, 5 um clear of every other TopMetal1 shape, with via stacks to the rails of
its net and TopVia2 arrays to the TopMetal2 straps. Each large clock buffer (``sg13g2_buf_16``,
``sg13g2_inv_16``, ``sg13g2_buf_8`` and ``sg13g2_buf_4``, the leaves aside) takes a Metal1 rail segment of
each net to itself, so that no two of them draw through the same via stacks; the clock script moves a buffer
whose segment is taken to the nearest free one within 6 rows and 40 um before the tree is balanced.
Standard-cell rails are on Metal1 and reach TopMetal1 through via stacks. Signals route on Metal1 to
TopMetal1.

The supply pins of the SRAMs (``VDD!``, ``VDDARRAY!``, ``VSS!``) are Metal4 bars along the short side of the
macro. On the three unrotated macros they run vertically, and Metal5 straps (3 um at 30 um) cross them.
TopMetal1 straps join these Metal5 straps to the mesh, since the core grid stops at the macros. On the seven
rotated macros the bars run horizontally, parallel to Metal5, so TopMetal1 straps (3 um at 30 um) cross them
with stacked vias down to Metal4.

The limit is a static drop of 2 % (24 mV of 1.2 V) per rail at 1.25 times the power of the sustained
workload. Static drop scales with current, so at the power of the workload itself the limit is 24 mV / 1.25
= 19.2 mV, or 1.6 %, and sign-off holds the workload to that figure. The first estimate of core power in the
workload was 30 mW (25 mA at 1.2 V). A trial clock tree and routing of the placed design gave 23.2 mW in the
workload and a worst drop of 3.56 mV on VDD and 2.69 mV on VSS, which is 4.45 mV (0.37 %) on VDD at 1.25
times that power. The worst spot lies in the south arm, where the decode units switch. Hot spots are cleared
with straps, vias and spread clock buffers, and the IR map is kept before and after each fix.

A hot spot is a connected group of tiles, corners included, of a rail's map at 1.25 times the workload power
whose drop is above 80 % of the worst drop of that rail. A tile is one 10 um x 10 um bin of the map that holds
at least one supply pin, and it takes the worst drop of its pins. The rule follows the rail's own worst drop
because it always marks the region that sets that drop, which is where a strap or via pays. A share of the
budget, such as 50 % of 24 mV, marks no tile at all while the worst drop is about 4 mV, and the budget is
judged on the worst drop alone.

A hot spot is cleared when every tile of it lies below the threshold of the map on which it was found. The
threshold of a later map is lower, and the rule marks some tiles on every map, so hot spots are cleared in
rounds, each round finding them again on the newest map. Every round must keep the drop below a quarter of
the limit (6 mV at 1.25 times the workload power) on both rails, which leaves the budget four times the drop
for what the analysis leaves out (the pads' own resistance, the bond wires and the package). The rounds end
when the next change of the grid or the clock tree would cost a timing target, and the hot spots of the last
map are then listed with their causes.

13 Clock plan
=============

The core clock enters at the ``clk`` pad on the south edge. The targets are 0.6 ns of skew and 3.5 ns of
insertion delay from the pad. The registers on the free clock are grouped in compact taps of about 160
sinks, each clock gate with its registers forms a group of its own, and each SRAM forms a group. Each tap is
also a trunk node, and its branch buffer feeds the nearest gates and SRAM heads at a fanout of 8, so there
are at least as many taps as these loads need at six a node. With the 59 gates of release 1.5 that rule
sets the count: 690 free registers and 60 branch loads give 10 taps of about 69 registers. A trunk starts at a root buffer
beside the pad and joins the tap centres by a tree that weighs wire length against the path from the root,
so it runs along the L without long detours. Each trunk node drives the next nodes and a branch buffer that
feeds its tap and the nearest gates and SRAMs, and hops longer than 350 um get repeaters that turn their
corner inside the L. The leaves have a fanout of 8. Every group is then brought to the latest one by delay
cells in front of its head pin, within 0.04 ns. The latencies of this balance are read on global-route
parasitics, since routes in the SRAM comb detour around the grid's via stacks and placement estimates left
groups up to 0.16 ns off once extracted. Clock buffers keep three free sites on either side, so that their
switching current spreads over more rail.

The clock pins ``A_CLK`` and ``A_BIST_CLK`` of each SRAM hang on a buffer of their own at its pin edge, fed
from the trunk and balanced to arrive 0.25 ns ahead of the registers. The macro needs about 1 ns of hold on
``A_DIN`` and ``A_ADDR`` at the slow corner. With the lead, the second write stage and the BIST drivers launch
after the macro edge, so 0.25 ns of the hold is covered by the clock and the rest by delay cells, which are
repaired at the fast corner with 0.1 ns of extra margin on the SRAM inputs, since their hold requirement rises
steeply with the input slew. The read capture flops stay on the register tree, so read data gain the same 0.25
ns. The write path from the second stage to the macro pins has about 5 ns of setup slack and gives up the 0.25
ns. A trial tree on the placed design gave 0.15 ns of spread over the clk_core registers and 3.03 ns of
insertion from the ``clk`` port at the slow corner, with the SRAM clock pins 0.35 ns ahead on average.

Skew is the spread of the late arrivals of the rising clk_core edge from the ``clk`` port over a set of sinks,
in every mode and corner. The 0.6 ns target covers every sink of the core tree, which is the clock pins of the
clk_core registers ahead of the test clock mux and the ``A_CLK`` and ``A_BIST_CLK`` pins of the ten SRAMs. The
SRAM pins belong to the set because the registers launch into them and capture from them every cycle, so
their lead moves the setup and hold of those paths as any other skew does. The lead therefore counts against
the target, and the tree variation must stay within 0.6 - 0.25 = 0.35 ns. The registers behind the test clock
mux are left out, since clk_div clocks them from a tree of its own and their paths to the core are timed as
paths between clk_core and clk_div. The insertion target applies to the latest sink of the set. The project's
clock script judges both targets on this set and reports the spread over the registers alone, which is the
tree variation, beside the skew.

``ho_clk`` is driven from the output of the test clock mux through its own buffer, ahead of the clk_div tree.
That buffer is the kit's largest (``sg13g2_buf_16``), since it drives 1.4 mm of wire to the pad and the pad
input must stay within the 0.30 ns clock transition limit. The output flops launch ``ho_data``, ``ho_valid``
and ``ho_start`` on the rising clk_div edge, and the controller samples them on the next rising edge of
``ho_clk``. That leaves 18.866 - 8.5 - 0.566 = 9.8 ns for the data path at the slow corner and needs no timing
exception. The data trail ``ho_clk`` at the pads by the clk_div tree and the clock-to-output delay of the
flops, which holds the 0 ns minimum output delay at the fast corner. Without the tree the hold at the pins
would be 0.11 ns short, because the output pad rises in 3.8 ns and falls in 3.1 ns into 5 pF, so a falling
data bit could reach its pin before the rising edge of ``ho_clk``.

The clk_fe, clk_hc and clk_div trees are small. The ``fe_clk`` and ``hc_clk`` pads each drive a root buffer
in the core right inside the pad, as ``clk`` does. The registers behind the root of each tree form one group
behind a head buffer, and each clock gate forms a group of its own.

Every pin of every clock network, from the core side of the clock pads to the sinks, is held to a transition
of 0.30 ns in every mode and at every corner. The timer measures it from 20 to 80 % at the kit's cells and
from 10 to 90 % at the pad cells. The board-side pins of the pads carry the board's edges (1 ns at the inputs,
2.08 ns on ``ho_clk`` into 5 pF at the slow corner) and are outside the limit. The bounds below come from the
slow-corner Liberty unless another corner is named.

=============================  =========================================  ===================================
Bound                          Figure                                     Effect on the limit
=============================  =========================================  ===================================
SRAM ``A_CLK`` and             max_transition 0.595 ns slow, 0.476 ns     One limit serves every corner, so
``A_BIST_CLK`` limit           typical, 0.38 ns fast                      at most 0.38 ns
SRAM minimum pulse width       0.40 ns high, flat over the pin's slew     Not binding against the 4.717 ns
                               range                                      high phase of clk_core
Register clock pin             Minimum pulse width 0.12 ns high and       0.53 ns high and 0.57 ns low at
(sg13g2_sdfrbpq_1)             0.21 ns low at a 0.019 ns edge, 0.85 ns    0.30 ns, not binding; setup and
                               at 0.516 ns                                hold are tabled at clock edges of
                                                                          0.019 and 0.516 ns only
Tree buffer (sg13g2_buf_8)     Delay into 39 fF of 0.11 ns at a sharp     Each 0.1 ns of edge adds about
                               edge, 0.24 ns at 0.33 ns                   0.04 ns to a stage, so uneven edges
                                                                          turn into skew
Slowest tree cells             Pad ``p2c`` 0.21 ns into 24 fF (10 to      At least 0.27 ns, with room for the
                               90 %), clock gate sg13g2_slgcp_1 0.26 ns   wire to the next cell
                               and delay cell sg13g2_dlygate4sd3_1
                               0.27 ns into 39 fF
Duty cycle of ``ho_clk``       The output pad's rise delay into 5 pF      At 0.30 ns the high phase is 9.21
                               grows with its input edge, its fall delay  ns (48.8 %), within 1.2 % of the
                               hardly: the high phase at the pin is 0.12  period of half
                               ns short of 9.433 ns at a sharp edge and
                               0.36 ns short at 0.64 ns
=============================  =========================================  ===================================

The limit of 0.30 ns lies above the slowest cells' own edges and 21 % below the SRAM clock pins' fast-corner
limit. The constraints of every mode and of the layout set it with ``set_max_transition -clock_path`` on all
clocks. The tree builder aims its leaves at 84 ps at the registers, four fifths of a sink limit of 0.105 ns,
which is the libraries' own pace, since the clock limit alone would let it slow the leaves to 0.17 ns. The
trunk, its branches, the pad roots and the clk_div root are built outside the tree builder, and they are held
to 0.24 ns on the flow's estimate at the slow corner, which leaves a fifth of the limit for extraction. Loads
of such a net beyond that get a trunk buffer at the centre of each group of them, reached by repeaters every
350 um, before the groups are balanced. The project's clock transition script judges every pin of the four
trees in the three modes at the three corners on the sign-off's extracted parasitics.

14 Budgets
==========

The targets are listed below.

==========================  ==============================================  ================================
Item                        Target                                          Plan
==========================  ==============================================  ================================
Core period                 9.433 ns at the slow corner                     +0.51 ns after placement with
                                                                            ideal clocks
Setup uncertainty           3 % of each period                              0.283 ns on clk_core
Hold uncertainty            50 ps, slow and fast corners                    All clocks
On-chip variation           5 % derate                                      Early 0.95, late 1.05
Front-end inputs            8.6 ns max, 0.8 ns min in 19.1 ns               Capture flops at the pads
Host command inputs         18 ns max, 0 ns min in 40 ns                    Capture flops at the pads
Host outputs                8.5 ns in 18.866 ns                             Launch on the rising ``ho_clk``
                                                                            edge, sampled one period later
Clock skew                  0.6 ns over the core registers and the SRAM     0.25 ns SRAM lead plus 0.35 ns
                            clock pins                                      of tree variation
Insertion delay             3.5 ns from the ``clk`` pad                     Trunk along the L
Static IR drop              2 % (24 mV) per rail at 1.25 x workload power   1.6 % at workload power
Utilization                 53 % over the L                                 Die 3.58 mm, 53.2 % after
                                                                            routing (run 6)
Placed cells                about 31,000                                    30,945 after placement at 16
                                                                            FIR taps (12 to 24 accepted)
==========================  ==============================================  ================================

15 Power plan
=============

15.1 Starting point
-------------------

The core of release 1.4 draws 19.41 mW in the window of the virus run (section 7.1), from sign-off's power of
its routed layout with the activity of that run at the typical corner. The pads add 4.07 mW. The figures
below come from sign-off's instance table of that run, grouped by ``scripts/power_breakdown.py``.

=================  ========  ==================================================================
Kind               mW        Content
=================  ========  ==================================================================
Sequential         9.82      4,092 registers
Clock network      6.89      Trunk, tree buffers, balance delay cells and 48 clock gates
Combinational      2.68      Logic and repair buffers
SRAM               0.02      Leaves the accesses out (doc/ir_report.rst, section 8)
=================  ========  ==================================================================

Of the registers, 1,722 bits on the free-running clk_core draw 7.68 mW, and 2,370 bits behind the 48 clock
gates or on the slower clocks draw 2.14 mW. A register of the kind sg13g2_sdfrbpq_1 on the free clock draws
about 3.8 uW at the typical corner whether or not it loads, and close to nothing behind a gate that is
rarely open (the 640 read capture bits draw 0.03 mW together). The clock network's power splits as shown
below.

==================  =====  ======  ==========================================================
Part                Cells  mW      Note
==================  =====  ======  ==========================================================
Tree buffers        233    2.62    Levels above the leaves, mostly sg13g2_buf_16 and inv_16
Leaf buffers        591    2.05    Fanout of 8, on every clock and behind every gate
Balance delay       386    1.08    In front of each group's head pin, also of gated groups
Trunk and branch    88     1.04    Root, trunk, repeaters, branch, tap, sharpen and SRAM head
                                   buffers, the pad roots and the test clock mux
Clock gates         48     0.09
==================  =====  ======  ==========================================================

15.2 Registers that load rarely
-------------------------------

The register groups below sit on the free clock, and their outputs change in few cycles of the virus run
(toggles per clk_core cycle and bit). The enable is the condition under which the RTL assigns them.

=====================================================  ====  =====  ========  ===================================
Register group                                         Bits  mW     Toggles   Load condition
=====================================================  ====  =====  ========  ===================================
block_control ``written``                              416   1.600  0.000     Block opened, or a row of that block
                                                                              written
row_assembler ``positions``, ``erasure_count``,        157   0.70   0.002 to  Byte accepted
``ready_index`` and the PI syndromes                                0.058
address_checker ``shift``, ``crc``                     64    0.29   0.000     Step A with a valid, locked symbol
address_checker ``address``, ``aux`` and flags         36    0.17   0.000     Step B at the end of a word
sector_control ``id_parity``, ``id_horner``,           40    0.18   0.000     Byte of a Data ID
``id_number``
efm_decoder ``held_*`` and the decoded byte            60    0.26   0.004     Codeword valid, decode
wobble_pll registers of steps A and B                  199   0.98   0.03 to   Step A or step B, each in every
                                                                    0.25      second cycle
adip_demodulator symbol registers                      57    0.21   0.002     Step B
=====================================================  ====  =====  ========  ===================================

Registers that load in nearly every cycle stay on the free clock: the sync search window and compare bits
(0.49 toggles a cycle, since a nibble arrives in 98.7 % of the cycles at the full channel rate), the
status cycle counter and the pipeline flags.

15.3 Changes
------------

Each change below keeps the function. A gated group is written as its own ``always_ff`` on the gated clock,
with the enable of the gate equal to, or wider than, the condition of every assignment in the group, and
with the original conditions kept inside where the enable is wider. Every gate is an instance of the clock
gate wrapper (``clock_gate``, kit cell sg13g2_slgcp_1) with its test enable on ``scan_en``, so that every
gated register shifts in scan mode and the capture cycle sees the gate as in function. Synthesis infers no
clock gates. A register that a clear or a flag sets outside the gate's condition stays on the free clock
(the word state and the address event of the address checker). The gains count the register clock pins
alone, at 3.8 uW per bit times the share of cycles in which the gate is closed. The leaf and tree buffers
behind a new gate save more, and the balance delay in front of it costs some, which the routed layout
shows.

==  ========================================================  ==========  ====================================
No  Change                                                    Gain (mW)   Risk
==  ========================================================  ==========  ====================================
P1  block_control: one gate for each block's 208 row flags,   1.58        The gate's clock pin leads the flags
    open on its clear or on a row written into it                         by the tree behind it
P2  row_assembler: a byte gate for the row status registers   0.45        As P1
    and the PI syndromes
P3  address_checker: a symbol gate for the word and check     0.46        As P1
    bits (step A) and a result gate (step B)
P4  sector_control: a Data ID byte gate                       0.18        As P1
P5  efm_decoder: a gate on the codeword valid for the held    0.17        As P1
    codeword, one on decode for the decoded byte
P6  wobble_pll: one gate for step A and one for step B        0.38        The loop of five cycles keeps its
                                                                          data paths
P7  adip_demodulator: a gate on step B                        0.11        As P1
P8  Clock tree: the balance delay of a gated group goes       up to 1     The gate's clock pin then leads by
    behind the gate, where it toggles only while the gate is              the moved delay too
    open
==  ========================================================  ==========  ====================================

Together P1 to P7 are expected to save 3.33 mW, which brings the core to about 16.1 mW against the goal of
16.5 mW, 15 % below release 1.4. P8 follows P1 to P7 and is made only if these leave the goal in doubt.

Each gate's clock pin leads its registers by the gate and the tree behind it, so the enable has that much
less of the period than a data path into the same registers. Every enable is checked by the gated-clock
checks of sign-off's timing in function and capture mode. Each gated bit loses the hold multiplexer that
its enable needed, together with that multiplexer's faults, so the stuck-at test coverage (section 9.3) is
computed again on each netlist and must stay at 95 % or more. Each change is judged by the power of the
routed layout with the activity of the virus run, and the gain of each is recorded in the run record. The
new layout gets its own IR rounds (section 12) at 1.25 times its virus power.

15.4 Results
------------

The routed layout of release 1.5 (run 27) draws 14.67 mW in the core in the virus window, 4.74 mW or 24 %
below release 1.4. The power by kind is given below, from sign-off's power of each layout.

=================  ============  ============  ======
Kind               Release 1.4   Release 1.5   Change
=================  ============  ============  ======
Sequential         9.82 mW       6.56 mW       -3.26
Clock network      6.89 mW       5.33 mW       -1.55
Combinational      2.68 mW       2.76 mW       +0.08
SRAM               0.02 mW       0.02 mW
Core               19.41 mW      14.67 mW      -4.74
=================  ============  ============  ======

The register power of each change is given below (``scripts/power_changes.py`` between the two runs). The
clock network saves in addition: the tree and leaf buffers behind the new gates switch only while a gate is
open, and the free clock keeps 690 registers in 10 taps instead of 1,722 in 11.

==  =====  =========  ==========  =========
No  Bits   Before mW  After mW    Gain mW
==  =====  =========  ==========  =========
P1  416    1.600      0.002       1.598
P2  157    0.674      0.206       0.468
P3  104    0.469      0.001       0.468
P4  40     0.177      0.001       0.176
P5  59     0.255      0.071       0.184
P6  199    0.980      0.673       0.307
P7  57     0.207      0.112       0.095
==  =====  =========  ==========  =========

The register power of the seven changes falls by 3.30 mW, as planned (3.33 mW). The clock network's tree
and leaf buffers give 1.47 mW of the 1.55 mW that it saves. P8 was not made, since P1 to P7 met the goal
with 1.83 mW to spare.


16 Verification
===============

16.1 Testbench and the core period
----------------------------------

The self-checking testbench (``tb/efmd_tb.sv``) holds the twelve runs of the design file and runs in
Verilator and in the four-state simulator. It takes the core period P from ``+period_ns`` and derives from it
every figure that stands for a rate of the core, so that each check tests the same property at any period
from 8.0 ns to 9.433 ns. Each such figure is its value at 9.433 ns times P / 9.433, and clock periods are
rounded to whole 2 ps. Every run prints the derived figures in its log, and a run fails if its figures are
derived for a period outside 8.0 to 9.433 ns. The figures are listed below.

=================================  ============  ==========  ==========  =================================================
Figure                             Run           At 9.433    At 8.0      Property checked
=================================  ============  ==========  ==========  =================================================
``fe_clk`` overrun period          reset_all     12.000 ns   10.178 ns   Overflow flagged and cleared; bursts of 6 words
                                                                         into an empty FIFO do not overflow
``fe_clk`` below the word rate     reset_all     19.000 ns   16.114 ns   No overflow in 20 us (1.0071 word periods)
``fe_clk`` above the word rate     reset_all     18.600 ns   15.774 ns   Overflow within 30 us (0.9859 word periods)
``fe_clk`` of the wobble run       wobble        25.000 ns   21.202 ns   24.5 % of the core cycles idle
Fast ``hc_clk``                    commands      8.000 ns    6.784 ns    A packet one idle cycle behind another is dropped
Row time of the watchdogs          vector runs,  2,000 ns    1,696 ns    106 clk_div cycles for a row packet of 98
                                   virus
Least idle share                   virus         1.00 %      16.04 %     At most 2.0046 busy core cycles a 19.1 ns word
=================================  ============  ==========  ==========  =================================================

The word period is two core cycles (section 7). The board's clocks (``fe_clk`` at 19.1 ns, ``hc_clk`` at 40
ns), the input delays, the reset lengths of section 6.2 and the time-outs that a faster core only shortens do
not follow P. ``make bench-rate-cases`` derives the figures for another period than ``clk`` runs at
(``+rates_period_ns``) and must see both FIFO bounds and the idle share fail. At 8.0, 8.5, 9.0 and 9.433 ns
every run passes on the RTL in both simulators.

The runs also start from random register and memory values (``make bench-random``, seeds 1 to 4). In
simulation an asynchronous reset of the RTL acts on its falling edge, while the cells clear on the level, so a
derived reset that starts at 0 would leave registers behind a closed clock gate at their start values. The
testbench therefore starts ``test_mode`` high, so that every domain and soft reset follows ``rst_n`` through
its bypass and falls with it, and drops ``test_mode`` 1 ns later, before the first clk edge. The release then
runs through the synchronizers. Run ``reset_all`` drives random inputs before its first reset, and the
design's assertions are held off until ``rst_n`` first falls.

16.2 Netlist simulation
-----------------------

The sign-off command runs every testbench run on the synthesized and the final netlist in zero delay, and the
project's scan shift, pattern replay and fault injection also run the final netlist with the kit's cell
models in zero delay. ``make timed-sims`` runs the final netlist with the layout's delays. ``make sdf`` writes
the SDF of each corner from the sign-off run's database and extracted parasitics, in a timer session that
holds that corner's Liberty alone, and the simulator applies it with every timing check of the kit's cell and
SRAM models on. The runs are listed below.

=======================================  ================  ===========  ==============================================
Run                                      Clock             Corners      Fails on
=======================================  ================  ===========  ==============================================
BIST run of the testbench                clk at 9.433 ns   slow, fast   BIST result or testbench compare, an X at a
                                                                        host output
Chain flush through every chain          40 ns tester      slow, fast   A wrong or unknown scan-out bit, an output not
                                         cycle                          settled at its strobe
First 20 patterns of each capture        40 ns tester      slow, fast   A wrong or unknown compare, an output not
clock (60 patterns)                      cycle                          settled at its strobe
=======================================  ================  ===========  ==============================================

Every run also fails on a timing check violation outside the exemptions below, on an SDF entry that is not
applied, on any other warning of the simulator, on a crash and on a time-out. The simulator reports
violations without forcing unknowns, so the verdict reads its report rather than the simulated values. The
exemptions, each found in the netlist by query, are listed below.

=================================================  ===========  =================================================
Exemption                                          Runs         Reason
=================================================  ===========  =================================================
Every check of the first flop of the 10            BIST         It samples an ``fe_clk``, ``hc_clk`` or ``rst_n``
synchronizers (18 flops)                                        signal at any phase by design; the second flop
                                                                keeps its checks
Scan data pins of the 16 chain heads driven by     BIST         ``scan_en`` is low, so those pins are not
the ``fe_bits`` and ``fe_wob`` pads, held low                   captured, and the scan constraints leave these
with any front-end capture D pin on their nets                  paths to shift mode. The decode path is in soft
                                                                reset, so no capture flop is read
Violations at clock edges before the first         BIST         The testbench asserts ``rst_n`` from an unknown
release of ``rst_n``, counted apart                             state while the clocks run
Setup and hold on D of the 54 registers whose D    Flush,       In shift all three clocks pulse together, so the
is launched from another pad clock, at shift       patterns     crossings race on D, which SCE leaves uncaptured;
edges and only where D alone changed                            in capture one clock pulses and the checks hold
=================================================  ===========  =================================================

The timed runs leave out the typical corner, crosstalk (the coupling capacitance is grounded), on-chip
variation derates, the other testbench runs, the patterns beyond the first 20 of each capture clock and the
checks of the exempted pins. The pads are timed with 1 ns board edges and 5 pF loads while the testbench
drives ideal edges. The BIST reads seldom change the SRAM outputs, since March C- writes all-zero and all-one
backgrounds, so the access time acts on few captured reads. ``make timed-cases`` holds each verdict to a bad
input that must fail: the BIST at a 7.0 ns core period (below the SRAM's 7.27 ns access time at slow), every
slow delay times four in the flush, the fast hold limits raised by 0.2 ns, an SDF written without one net's
parasitics and an SDF with one instance renamed.
