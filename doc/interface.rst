Interface of ocm
================

This note gives what is seen at the ports and registers of ``ocm``, fully enough to write a testbench from.
Every handshake is valid/ready: a transfer happens on a rising edge of its clock where both are high.
Widths are in bits, numbers in decimal unless written in hexadecimal (0x).
Bit 0 is the least significant bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz (250 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion, released in step with ``clk``
   * - ``pclk``
     - in
     - 1
     - APB clock, 250 MHz or less, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low
   * - ``tck``
     - in
     - 1
     - test clock, 50 MHz at most, asynchronous to both
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, acts without a ``tck`` edge

At power-up, ``rst_n`` and ``presetn`` must be low together for at least four ``pclk`` cycles with both clocks running,
so that both sides of the APB handshake start from a known state. After that, each reset acts alone:

* ``rst_n`` low returns the whole ``clk`` domain to its reset state, configuration included.
  The tables keep their contents through a core reset.
  From the first rising edge of ``clk`` with ``rst_n`` low, and combinationally from the falling edge of ``rst_n``,
  every ready output (``eq0_ready``, ``eq0_ncp_ready``, ``eq1_ready``, ``eq1_ncp_ready``, ``ldpc_rd_ready``,
  ``ldpc_pl_ready``, ``ldpc_release_ready``) and every valid output (``ldpc_cw_valid``, ``ldpc_rd_data_valid``, ``desc_valid``) is low.
  They stay low for at least two ``clk`` cycles after ``rst_n`` rises. In test mode, where ``rst_n`` acts directly, one cycle.
  ``ldpc_rd_ready``, ``ldpc_release_ready`` and ``ldpc_pl_ready`` are high again from the fifth ``clk`` edge after ``rst_n`` rises.
  APB accesses made while the core is in reset complete with no wait state, ``apb_pslverr`` high and no effect
  (see `APB access during a core reset`_).
  The pass-through has no reset and keeps passing data.
  The TAP, test mode and BIST enable are not affected.
* ``presetn`` low resets the APB front end only. ``apb_pready`` is low while the front end is in reset,
  which lasts two ``pclk`` cycles after ``presetn`` rises. An access started in that time waits and is then performed.
  Core configuration, counters and tables keep their values.
* ``trst_n`` low puts the TAP in Test-Logic-Reset at once, without a ``tck`` edge, and clears test mode,
  BIST enable and the BIST mask. Traffic is not disturbed.

Equalizer ports, one set per channel
------------------------------------

``C`` is 0 or 1. All are on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``eqC_valid``
     - in
     - 1
     - a beat of two subcarriers
   * - ``eqC_ready``
     - out
     - 1
     - the beat is accepted; a register output, gated by the core reset
   * - ``eqC_i0``, ``eqC_q0``
     - in
     - 12 each
     - subcarrier ``index``: I and Q, two's complement
   * - ``eqC_gain0``
     - in
     - 8
     - subcarrier ``index``: LLR gain, unsigned
   * - ``eqC_i1``, ``eqC_q1``, ``eqC_gain1``
     - in
     - 12, 12, 8
     - subcarrier ``index + 1``
   * - ``eqC_index``
     - in
     - 13
     - index of the first subcarrier of the beat, always even (bit 0 is ignored)
   * - ``eqC_symbol``
     - in
     - 4
     - OFDM symbol count, modulo 16
   * - ``eqC_ncp_valid``
     - in
     - 1
     - a codeword descriptor from the NCP
   * - ``eqC_ncp_ready``
     - out
     - 1
     - the descriptor is accepted into the channel's descriptor FIFO (eight entries)
   * - ``eqC_ncp_start``
     - in
     - 13
     - subcarrier index at which a codeword starts
   * - ``eqC_ncp_profile``
     - in
     - 2
     - profile (0 to 3) of the codeword that starts there
   * - ``eqC_ncp_symbol``
     - in
     - 4
     - symbol count of the symbol that holds the start
   * - ``eqC_ncp_last``
     - in
     - 1
     - last descriptor of this symbol's list
   * - ``eqC_ncp_none``
     - in
     - 1
     - the symbol has no codeword start; ``start`` and ``profile`` are ignored. Sent alone, with ``last`` high

Beats of a symbol come in increasing index order, and the descriptors of a symbol in increasing ``start`` order,
with the symbols in the same order on both interfaces. Consecutive symbols carry consecutive counts.
Indices that carry no data (excluded subcarriers, pilots) are still sent; their loading is 0.

Descriptor matching
~~~~~~~~~~~~~~~~~~~

A beat is processed only when the descriptor FIFO holds at least two entries, or holds one entry whose ``last`` is set,
or when the entry marked ``last`` of the beat's own symbol has already left the FIFO (matched or discarded).
Before that, the beat waits in the ingress (``eqC_ready`` falls once the skid buffer is full).
This rule lets a symbol have any number of starts, lets a symbol without starts pass on its ``none`` descriptor,
and lets the rest of a symbol pass once its list is used up, without waiting for the next symbol's list.

Let *head* and *next* be the first two FIFO entries. Lane 0 (subcarrier ``index``) matches *head* when
*head* is not ``none``, ``head.symbol == eqC_symbol`` and ``head.start == index``.
Lane 1 (subcarrier ``index + 1``) is compared with *next* when lane 0 matched, else with *head*, by the same rule with ``index + 1``.
Matched entries leave the FIFO in the same cycle.

A *head* entry whose symbol is 1 to 8 behind the beat's symbol (modulo 16) is stale: it is discarded, one entry a cycle,
while the beat waits. Such a discard counts in ``NCP_UNMATCHED`` unless the entry is ``none``.
An entry of the beat's own symbol whose start was passed unmatched becomes stale with the next symbol's first beat.
A symbol whose list never came continues the open codeword.
In the two-lane derivative a ``none`` entry leaves the FIFO with the first beat of its own symbol, so it never goes stale
and never holds a beat.

Codewords
~~~~~~~~~

A match starts a codeword at that subcarrier, on the descriptor's profile. The previous codeword ends with the subcarrier before it.

* The profile's enable (``PROFILE_ENABLE``) is sampled at the start. A codeword that names a disabled profile reads no table,
  takes no buffer half and makes no LLRs. It is counted in ``DISABLED_CW``.
* Two starts in one beat make a codeword of one subcarrier (lane 0's), which is dropped and counted in ``SHORT_CW``.
  It takes no half and makes no LLRs. It counts in ``SHORT_CW`` only, whatever its profile's enable, and reads no table,
  so a reserved loading there counts nowhere. Lane 1's codeword starts normally.
* A codeword that takes a half takes the channel's next half. The halves alternate, 0 first after reset;
  a dropped codeword does not move the alternation. A beat that would start a codeword waits until that half is free.
* LLRs before the first start after the core reset are dropped without being counted.
* LLRs past the 16,200th of a codeword are dropped; the codeword is flagged (``ldpc_cw_flags[0]``)
  and counted once in ``LLR_OVERFLOW``.
* A codeword ends only at the next start of its channel, so the last codeword stays open until then.

Each subcarrier's loading *b* (its modulation order is 2\ :sup:`b`) is read from the profile's table, row ``index >> 5``,
field ``index & 31`` (see `Bit-loading tables`_). *b* = 0 gives no LLR. *b* = 1 to 3 and 13 to 15 are errors:
the subcarrier gives no LLR, the codeword is flagged (``ldpc_cw_flags[1]``) and each such subcarrier counts in ``LOADING_ERROR``.
*b* = 4 to 12 gives *b* LLRs.

A disabled channel (``CTRL``) holds ``eqC_ready`` and ``eqC_ncp_ready`` low. Its open codeword and FIFO are kept.

LLRs
~~~~

Each LLR is 4 bits, two's complement, positive for a bit value of 0. For loading *b* the grid unit is
Δ = 2\ :sup:`11-mI`, where mI = *b*/2 for even *b* and (*b*\ +1)/2 for odd *b*; mQ = *b* - mI.
With x and y the received I and Q and ``gain`` the beat's gain for the subcarrier:

1. Cross fold, odd *b* only: with H = 2\ :sup:`mQ`, if \|y\| > HΔ then
   x ← sign(x)·(\|y\| + HΔ/2) and y ← sign(y)·(HΔ - min(\|x\|, (H - 1)Δ)), both from the values before the fold;
   otherwise x ← sign(x)·min(\|x\|, (3H/2 - 1)Δ) and y is kept (sign(0) = +1).
   The two limits treat a point in a cut corner as on the nearest arm column, and a point past the outermost column
   as on that column. The specification gives where the signs then differ from the nearest point's label.
2. Axis folds: f\ :sub:`0` = x, f\ :sub:`k` = T\ :sub:`k` - \|f\ :sub:`k-1`\| for k = 1 to mI - 1, with T\ :sub:`k` = 2\ :sup:`11-k`.
   The same on y for k up to mQ - 1, with T\ :sub:`k` = 2\ :sup:`11-k` for even *b* and 2\ :sup:`10-k` for odd *b*.
3. Scale: L = (f · gain) >> (5 + log2 Δ), an arithmetic shift (rounding towards minus infinity).
4. Saturate L to -8 .. 7.

The subcarrier's LLRs are, in order, I\ :sub:`0`, Q\ :sub:`0`, I\ :sub:`1`, Q\ :sub:`1`, ... I\ :sub:`mQ-1`, Q\ :sub:`mQ-1`,
and for odd *b* then I\ :sub:`mI-1`.
The constellations, their Gray labels and where this max-log result differs from the exact minimum distance
are given in the specification.

A beat's LLRs go to the codeword in subcarrier order, lane 0's first. Row *r* of a codeword holds LLRs 64\ *r* to 64\ *r* + 63,
LLR *j* of the row in bits 4\ *j* + 3 to 4\ *j*. The last row is padded with zeros.

LDPC port
---------

All on ``clk``. A half is named by ``channel`` and ``half`` (0 or 1).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ldpc_cw_valid``
     - out
     - 1
     - a finished codeword is offered, in completion order
   * - ``ldpc_cw_ready``
     - in
     - 1
     - the decoder takes the offer; the half is then owned by the decoder
   * - ``ldpc_cw_channel``, ``ldpc_cw_half``
     - out
     - 1, 1
     - where the codeword is
   * - ``ldpc_cw_count``
     - out
     - 14
     - LLRs in the codeword, 0 to 16,200
   * - ``ldpc_cw_profile``
     - out
     - 2
     - profile of the codeword
   * - ``ldpc_cw_flags``
     - out
     - 2
     - bit 0: LLRs past 16,200 were dropped; bit 1: a subcarrier had a reserved loading
   * - ``ldpc_rd_valid``
     - in
     - 1
     - a row read request
   * - ``ldpc_rd_ready``
     - out
     - 1
     - high except in reset; one request a cycle
   * - ``ldpc_rd_channel``, ``ldpc_rd_half``, ``ldpc_rd_row``
     - in
     - 1, 1, 8
     - row address
   * - ``ldpc_rd_data_valid``
     - out
     - 1
     - exactly 4 cycles after each accepted request
   * - ``ldpc_rd_data``
     - out
     - 256
     - the row, 64 LLRs; zero on an error
   * - ``ldpc_rd_error``
     - out
     - 1
     - with ``ldpc_rd_data_valid``: the half was not owned by the decoder
   * - ``ldpc_release_valid``
     - in
     - 1
     - the decoder returns a half
   * - ``ldpc_release_ready``
     - out
     - 1
     - high except in reset
   * - ``ldpc_release_channel``, ``ldpc_release_half``
     - in
     - 1, 1
     - the half returned
   * - ``ldpc_pl_valid``
     - in
     - 1
     - a decoded payload word
   * - ``ldpc_pl_ready``
     - out
     - 1
     - high except in reset
   * - ``ldpc_pl_data``
     - in
     - 64
     - eight bytes; byte 0, the first in the stream, is bits 63 to 56
   * - ``ldpc_pl_channel``, ``ldpc_pl_profile``
     - in
     - 1, 2
     - the codeword's channel and profile
   * - ``ldpc_pl_first``, ``ldpc_pl_last``
     - in
     - 1, 1
     - first and last word of a codeword's payload (both set for a one-word payload). A codeword's payload may have any number of words.
   * - ``ldpc_pl_bytes``
     - in
     - 3
     - with ``last``: valid bytes in the word, 0 meaning 8; ignored on other words
   * - ``ldpc_pl_failed``
     - in
     - 1
     - with ``first``: the decoder failed on this codeword; ignored on other words

A half moves from free to filling when a codeword starts in it, to offered when the codeword ends,
to owned when its offer is taken, and back to free on a release.
A read request of a half that is not owned returns zeros with ``ldpc_rd_error`` and reads no SRAM; it counts in ``RD_UNOWNED``.
A read accepted in the cycle in which the offer of its half is taken gets the error response.
A release of a half that is not owned is ignored and counts in ``RELEASE_UNOWNED``.
A read accepted in the same cycle as the release of its half, or before it, returns the row.
A released half can be filled again; requests accepted after the release get the error response.
A beat that waits for a half is taken on the second ``clk`` edge after that half's release.

The decoder must return the payload of one channel's codewords of one profile in the order they were offered.
Frames continue only across codewords of the same channel and profile.

Frame delineation
~~~~~~~~~~~~~~~~~

There are eight delineation contexts, one for each channel and profile. Each sees the byte stream of its codewords,
the valid bytes of their last words included, and holds a partial header or frame across words and codewords.
A frame starts with an 8-byte header H, byte 0 in bits 63 to 56:

.. list-table::
   :header-rows: 1

   * - bits of H
     - field
   * - 63:48
     - length of the frame in bytes, header included
   * - 47:28
     - service ID
   * - 27:12
     - sequence number
   * - 11:0
     - header check: CRC-12 of bits 63:12, polynomial 0x80F (x\ :sup:`12` + x\ :sup:`11` + x\ :sup:`3` + x\ :sup:`2` + x + 1), first bit 63, initial value 0, no final inversion

A header is valid when its check matches and its length is at least 8.
After reset a context hunts: it takes the first byte position at which a valid header lies and follows the frames from there,
each header directly after the previous frame's last byte. An invalid header where one is expected counts once in
``HEADER_ERROR`` and puts the context back to hunting, which starts at the byte after the invalid header's first byte.
Each frame whose last byte arrives gives one descriptor to the resequencer.
A codeword with ``failed`` set gives no bytes: the frame in progress in its context, if any, is dropped and counts in ``FRAME_FAILED``,
and the context hunts from the next codeword's first byte. A partial header counts as a frame in progress.

Descriptor output
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``desc_valid``
     - out
     - 1
     - a released frame descriptor
   * - ``desc_ready``
     - in
     - 1
     - the MAC takes it
   * - ``desc_data``
     - out
     - 64
     - fields below

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:48
     - frame length
   * - 47:32
     - sequence number
   * - 31:12
     - service ID
   * - 11:8
     - flow (0 when unsequenced)
   * - 7
     - sequenced: the service ID is in the flow table
   * - 6
     - channel
   * - 5:4
     - profile
   * - 3:0
     - sequence numbers skipped just before this descriptor in its flow, saturated at 15

Resequencing
~~~~~~~~~~~~

Descriptors from the delineator enter an input FIFO of 16. When it is full an arrival is dropped and counts in ``FIFO_DROP``.
The resequencer takes an arrival every three cycles while the FIFO holds one. Some arrivals wait for a release or a
skip first, as given below. The arrivals behind a waiting one then move from the FIFO to the pool, where they wait to be
judged in the order they came. Only a sustained run of frames shorter than 24 bytes or a low ``desc_ready`` can fill the
FIFO, or a long run of 24-byte frames that are each held behind an entry of their list while arrivals wait in the
pool, because such a frame takes four cycles of the pool's RAM.
The FIFO head is classified by the flow table: the lowest flow whose entry is enabled and holds the service ID, else unsequenced.
Unsequenced descriptors are released at once. They leave in arrival order.
For a sequenced one, with E the flow's expected sequence number and all differences taken modulo 2\ :sup:`16`, each
arrival is judged as if the held entries of its flow that are due (seq = E) had already been released:

* The flow is unsynchronized after reset and after its table entry is written. The first descriptor then sets E
  to its sequence number plus one and is released.
* seq = E: released, and E advances.
* seq - E in 1 to 32,767: held, in a pool of 256 entries shared by all flows. A flow's entries of each channel are kept in arrival order.
  Arrivals waiting to be judged take entries of the same pool, but never the last two.
* seq - E in 32,768 to 65,535 (behind), or seq not after the last held entry of its flow and channel: dropped, counted in ``LATE_DROP``.
  seq = E is released even where its channel's list holds later numbers. Where E itself is held, the arrival is a copy
  and is dropped, counted in ``LATE_DROP``.
* While its flow holds E, an arrival ahead of E that is not after the last held entry of its flow and channel waits
  until E is no longer held, and is then judged by these rules.
* While its flow holds E, an arrival that is to be held releases the entry of E and takes it, so a flow's due entries
  are released while its arrivals come and never take more of the pool.
* Held entries that become due (seq = E) are released in sequence order. If both channels hold the same sequence number,
  the other copy falls behind and is dropped and counted in ``LATE_DROP``.
* Gap timer: while a flow holds entries and E is missing, its timer runs. It restarts when the flow releases a descriptor.
  After ``RESEQ_WAIT`` units of 256 cycles (the gap is skipped between W·256 and (W + 1)·256 + 32 cycles after the last release or the first hold)
  E moves to the lowest held sequence number, the sequence numbers passed count in ``LOST``, and that entry is released.
  A new ``RESEQ_WAIT`` applies from each flow's next timer start, and a running timer keeps its value.
  Once the timer has expired, an arrival of the flow other than E waits until the skip is made.
* When the pool is full and an arrival must be held, it waits while any flow holds its own E, whose release frees an
  entry. Then its flow skips at once: E moves to the lowest of the arrival and the flow's held entries, counted as above.

The skipped field of a released descriptor gives the sequence numbers its flow skipped just before it.
The order between flows is free. Within a flow, descriptors leave in increasing sequence order.
When ``desc_ready`` is low the pipeline and then the input FIFO fill.

Pass-through
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``pt_in_valid``, ``pt_in_data``
     - in
     - 1, 288
     - SC-QAM packet bus from the south
   * - ``pt_out_valid``, ``pt_out_data``
     - out
     - 1, 288
     - the same, exactly two ``clk`` cycles later

``pt_out_valid`` equals ``pt_in_valid`` two cycles earlier. ``pt_out_data`` equals ``pt_in_data`` of the last cycle,
two or more cycles earlier, in which ``pt_in_valid`` was high. There is no reset and no handshake.

APB
---

32-bit APB3 on ``pclk``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``, ``apb_pwdata[31:0]`` in;
``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out. ``apb_paddr[1:0]`` are ignored.
Every access crosses to the ``clk`` domain and takes several wait states; the number is not fixed.
An access to an unmapped address completes with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4F434D02
     - block identity and version
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - bit 0: channel 0 enable, bit 1: channel 1 enable
   * - 0x0008
     - ``PROFILE_ENABLE``
     - RW
     - 0
     - bits 3:0 channel 0 profiles, bits 7:4 channel 1
   * - 0x000C
     - ``PROFILE_IN_USE``
     - RO
     - 0
     - same layout: a codeword on the profile is between its first and last table read
   * - 0x0010
     - ``RESEQ_WAIT``
     - RW
     - 16
     - bits 15:0: gap wait in units of 256 cycles
   * - 0x0014
     - ``HALF_STATE``
     - RO
     - 0
     - two bits a half, channel 0 half 0 in bits 1:0, then half 1, channel 1 half 0, half 1: 0 free, 1 filling, 2 offered, 3 owned
   * - 0x0020 + 0x20·C
     - ``NCP_UNMATCHED``
     - RC
     - 0
     - channel C
   * - 0x0024 + 0x20·C
     - ``SHORT_CW``
     - RC
     - 0
     - channel C
   * - 0x0028 + 0x20·C
     - ``LOADING_ERROR``
     - RC
     - 0
     - channel C
   * - 0x002C + 0x20·C
     - ``LLR_OVERFLOW``
     - RC
     - 0
     - channel C
   * - 0x0030 + 0x20·C
     - ``DISABLED_CW``
     - RC
     - 0
     - channel C
   * - 0x0060
     - ``RD_UNOWNED``
     - RC
     - 0
     -
   * - 0x0064
     - ``RELEASE_UNOWNED``
     - RC
     - 0
     -
   * - 0x0068
     - ``HEADER_ERROR``
     - RC
     - 0
     -
   * - 0x006C
     - ``FRAME_FAILED``
     - RC
     - 0
     -
   * - 0x0070
     - ``FIFO_DROP``
     - RC
     - 0
     -
   * - 0x0074
     - ``LATE_DROP``
     - RC
     - 0
     -
   * - 0x0078
     - ``LOST``
     - RC
     - 0
     -
   * - 0x0080 + 4·F
     - ``FLOW``
     - RW
     - 0
     - flow F (0 to 15): bit 31 enable, bits 19:0 service ID
   * - 0x8000 to 0xFFFC
     - tables
     - RW
     - unknown at power-up
     - see below

RC counters are 16 bits, read as bits 15:0 and saturate at 65,535. A read clears the counter. It returns the count as it
stands in the ``clk`` cycle in which the read is taken, and in that cycle the counter restarts from the cycle's increment
rather than from 0. An event is therefore never lost between two reads, and the values read add up to the events counted
as long as the counter does not saturate between reads. Note that an increment can be larger than one, because ``LOST``
adds the sequence numbers skipped in the cycle and ``LOADING_ERROR`` can count two subcarriers in a cycle.
A write to a counter completes without ``apb_pslverr`` and has no effect.
A write to ``FLOW`` F completes with ``apb_pslverr`` and no effect while F holds entries, or while a frame classified to F
has left the input FIFO and is not yet released, held or dropped. A frame in the input FIFO, or waiting in the pool to be
judged, has no flow yet.
Reserved bits read 0 and are ignored on writes. A write to a read-only register completes without ``apb_pslverr`` and has no effect.

Bit-loading tables
~~~~~~~~~~~~~~~~~~

``apb_paddr[14:12]`` selects table 4·C + P (channel C, profile P), ``[11:4]`` the row and ``[3:2]`` the word.
Word *w* of row *r* holds the loadings of subcarriers 32\ *r* + 8\ *w* to 32\ *r* + 8\ *w* + 7, subcarrier 32\ *r* + *j* in bits 4(*j* mod 8) + 3 to 4(*j* mod 8).
A write of word 0, 1 or 2 goes to a staging register (one for all tables); a write of word 3 writes the whole row,
words 0 to 2 from the staging register. A read returns the word from the table.
A table access of either kind is performed only while the profile is disabled and not in use; otherwise it completes with
``apb_pslverr`` and no effect. So the APB never meets the datapath on a table.

APB access during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front end follows the core's reset through a synchronizer. An access started while the core is in reset completes with
``apb_pslverr`` and no effect. An access pending when the core enters reset either completes normally, having been performed
before the reset, or completes with ``apb_pslverr`` and no effect.
An access started four or more ``pclk`` cycles after ``rst_n`` rises is performed normally; one started earlier may still get the
error response, with no effect. No access is performed twice or lost across a reset of either side.

Two-lane derivative
~~~~~~~~~~~~~~~~~~~

The two-lane derivative (release 2.0) has this register map and reads 0x4F434D12 in ``ID``. Bits 7:4 of
``ID`` give the demapper lanes per channel less one, and bits 3:0 the register map's version, which is release 1.1's.
Its equalizer ports accept a beat every cycle, where releases 1.0 and 1.1 accept one every two cycles at most. Ports,
pins and timing budgets are the same.

Release 2.1
~~~~~~~~~~~

Release 2.1 is the two-lane derivative laid out again with spare cells. Its register map is version 3: ``ID`` reads
0x4F434D13, and one read-only register is added.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0018
     - ``REVISION``
     - RO
     - see text
     - bits 7:0: metal revision, bits 31:8 read 0

``REVISION`` is not a register but eight constants, one for each bit, each from a tie cell that a change of metal alone can
turn to the other value. It reads 0 on release 2.1 and on every metal revision counts up from there. A write to
``REVISION`` completes without ``apb_pslverr`` and has no effect.

A driver tells the releases apart by ``ID`` and reads ``REVISION`` only where bits 3:0 of ``ID``, the register map's
version, are 3 or more. On releases 1.0 to 2.0, 0x0018 is unmapped and an access to it completes with ``apb_pslverr``.

Releases 1.0 to 2.0 also differ from this note in four points:

* Their resequencer takes an arrival only when no flow has a drain to do, and waits while its flow has a due head or a
  stale copy. A chain of releases, or skips on a full pool, can then fill the input FIFO and drop frames of 24 bytes and
  more.
* Their BIST results are cleared by a core reset in the same cycle as done, so a capture within two ``tck`` cycles of the
  reset can read done with the fail fields cleared.
* Their BIST mask acts at once, also during a run, without a synchronizer, so the mask is written with enable clear and
  then again with enable set.
* Their BIST starts a ``clk`` cycle earlier: done is set 2,568 or 2,569 ``clk`` cycles after the ``tck`` edge.

Metal revision 1 (rehearsal)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal-only rehearsal on release 2.1's first layout, built at commit b7be1b3, reads 1 in ``REVISION`` and adds one
read-only register. Nothing else differs from that layout.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x001C
     - ``FIFO_HIGH_WATER``
     - RO
     - 0
     - bits 4:0: the most entries the resequencer's input FIFO has held since the core's reset, 0 to 16; bits 31:5 read 0

The mark takes the FIFO's entry count one ``clk`` cycle after the count exceeds it. Only a reset of ``rst_n``
clears it, and a read leaves it as it is. A write completes without ``apb_pslverr`` and has no effect.
On release 2.1 the address is unmapped and an access to it completes with ``apb_pslverr``.

Release 1.0
~~~~~~~~~~~

Release 1.0 reads 0x4F434D01 in ``ID`` and differs from this note only in the RC counters. There a read leaves the
counter as it is, a write of any value clears it, and an event in the cycle of the clearing write is lost.
A driver that reads a counter and then, only when ``ID`` reads 0x4F434D01, writes it works with both releases.
On release 1.0 it still loses the events that occur between the read and the write, which are tens of ``clk`` cycles apart.

TAP and test
------------

``tck``, ``trst_n``, ``tms``, ``tdi`` in; ``tdo`` out. The controller follows the IEEE 1149.1 state machine,
with a 4-bit instruction register whose Capture-IR value is 0001, and has no boundary register.
Every shift register takes ``tdi`` into its most significant bit and shifts towards ``tdo``, least significant bit first.
``tdo`` is driven from a register on the rising edge of ``tck``, not the falling edge the standard calls for,
so that the output keeps half a ``tck`` period of budget. The outside samples each bit on the next rising edge,
which is the same bit as under the standard. ``tdo`` is low outside Shift-IR and Shift-DR and is not tri-stated.
Update-IR and Update-DR take effect on the rising ``tck`` edge that leaves the state, half a period after the falling edge
the standard uses.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length
     - Capture-DR loads
     - Update-DR
   * - 0001
     - IDCODE, current after ``trst_n`` and in Test-Logic-Reset
     - IDCODE
     - 32
     - 0x10C3D001
     - no effect
   * - 0010
     - SCAN
     - bypass
     - 1
     - 0
     - no effect
   * - 0011
     - BIST_CTRL
     - BIST_CTRL
     - 14
     - enable and mask
     - writes enable and mask
   * - 0100
     - BIST_STATUS
     - BIST_STATUS, read only
     - 27
     - the status
     - no effect
   * - 0000, 0101 to 1111
     - BYPASS
     - bypass
     - 1
     - 0
     - no effect

Test mode is set by the Update-IR that loads SCAN and cleared by the next Update-IR of any other code,
by Test-Logic-Reset and by ``trst_n``. It stays on while the TAP is parked in Run-Test/Idle with ``tck`` stopped.
IDCODE 0x10C3D001 holds version 1 in bits 31:28, part number 0x0C3D in bits 27:12, manufacturer field 0x000 in bits 11:1
and bit 0 = 1. The value is fixed in the netlist.

BIST_CTRL, reset by ``trst_n`` and by Test-Logic-Reset:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
     - description
   * - 13
     - enable
     - 0
     - puts every SRAM under its BIST collar; a rise starts a run (see `Memory BIST`_)
   * - 12:0
     - mask
     - 0
     - bit *m* selects macro *m* for the run

BIST_STATUS, reset by the core reset (``rst_n``) and not by ``trst_n``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
     - description
   * - 26
     - running
     - 0
     - a run is in progress
   * - 25
     - done
     - 0
     - the last run finished; cleared by the next start and by a core reset
   * - 24:12
     - fail
     - 0
     - bit 12 + *m*: macro *m* miscompared in the last run; written when done is set, 0 during a run
   * - 11:8
     - first macro
     - 0
     - the lowest-numbered macro whose fail bit is set; 0 when none failed
   * - 7:0
     - first address
     - 0
     - that macro's first failing address in the run; 0 when none failed

The status lives in the ``clk`` domain. Running and done reach ``tck`` through two-flop synchronizers, so a capture
shows them up to two ``tck`` cycles late. The other fields are captured without a synchronizer. They are written
in the same ``clk`` cycle that sets done and hold until the next start, also through a core reset, and a capture
shows them only when it shows done and reads them as 0 otherwise. A capture therefore reads either a run's whole
status or none of it, also just after a core reset.
A failure is read from the fail field, because first macro and first address are 0 both for macro 0 at
address 0 and for a run without a miscompare.

.. list-table::
   :header-rows: 1

   * - state or register
     - ``trst_n`` low, or Test-Logic-Reset
     - ``rst_n`` low
   * - TAP state
     - Test-Logic-Reset
     - kept
   * - current instruction
     - IDCODE
     - kept
   * - test mode
     - off
     - kept
   * - BIST_CTRL enable and mask
     - 0
     - kept
   * - ``tdo``
     - low
     - kept
   * - instruction and data shift stages
     - not reset, loaded at Capture-IR and Capture-DR
     - kept
   * - BIST_STATUS
     - kept
     - 0

``trst_n`` acts at once, without a ``tck`` edge. Test-Logic-Reset, reached with ``tms`` high on five ``tck`` edges,
sets the same values on each ``tck`` edge in that state. After either, a data register scan from Run-Test/Idle reads
IDCODE without an instruction scan.

Test mode bypasses the reset synchronizers, so that ``rst_n`` and ``presetn`` act directly, and is held by the tester
through scan. Scan ports: ``scan_en`` in, ``scan_in[15:0]`` in, ``scan_out[15:0]`` out, 16 chains on ``clk`` and ``pclk``.
While ``scan_en`` is high the SRAM chip enables are off.

Memory BIST
~~~~~~~~~~~

BIST enable puts every SRAM under its collar at once, whatever the mask, so traffic must be idle while it is set.
A run applies March C- at the ``clk`` rate to the macros whose mask bit is set, all in parallel at the same address,
one operation a cycle, with all-zero and all-one words:
⇑(w0) ⇑(r0, w1) ⇑(r1, w0) ⇓(r0, w1) ⇓(r1, w0) ⇑(r0), where ⇑ runs from address 0 to 255 and ⇓ from 255 to 0.
A run leaves every word of the tested macros at zero.

A run starts when BIST enable rises, that is on the rising ``tck`` edge that leaves the Update-DR of BIST_CTRL that
changes enable from 0 to 1. The enable reaches the controller through a two-flop synchronizer and an edge detector,
and running is set on the third ``clk`` edge after the first one that samples it, the fourth after that ``tck`` edge.
Running lasts 2,566 cycles, which are 10 operations on each of 256 addresses and six cycles for the last compare to
reach the fail flags. Done is therefore set 2,569 or 2,570 ``clk`` cycles after that ``tck`` edge (measured on the RTL in the testbench's tap and bist_fault runs with a probe of the controller's flags, equal for every mask, run r34).

* An Update-DR that leaves enable at 1 starts nothing. The controller takes the mask when a run starts, so a run tests
  the mask written with the enable or before it, and a mask written during a run applies to the next run.
* Clearing enable, by BIST_CTRL, Test-Logic-Reset or ``trst_n``, stops a run at once. Running falls, done stays 0
  and the fail fields read 0.
* An enable that rises while the core is in reset starts no run, and none starts when the reset ends.
  Enable is cleared and set again.
* A core reset stops a run and clears running and done. A capture then reads BIST_STATUS as 0, up to two ``tck``
  cycles late as for done.

When the run ends, done is set and the fail field takes the flag of every masked macro. A collar sets its flag on
its first miscompare and keeps that address. Results hold until the next start.

The table places each macro on the die, so that a macro named by BIST_STATUS can be found. Positions are the
lower-left corner of the placed macro, from the block's lower-left corner, in the final layout of commit 3bbac91
(run record r10). The macro instance has the same name in the final netlist and in the DEF. MY is DEF orientation
FN and R0 is N. Sizes are 33.25 x 84 um for ``fakeram7_256x256``, 16.72 x 84 um for ``fakeram_256x128`` and
16.72 x 42 um for ``fakeram_256x64``.

.. list-table::
   :header-rows: 1

   * - macro
     - memory
     - wrapper in the RTL
     - macro instance
     - x, y (um)
     - orientation
   * - 0
     - codeword buffer, channel 0 half 0
     - ``u_ldpc.u_buf0``
     - ``u_ldpc.u_buf0.u_ram``
     - 130.032, 123.360
     - R0
   * - 1
     - codeword buffer, channel 0 half 1
     - ``u_ldpc.u_buf1``
     - ``u_ldpc.u_buf1.u_ram``
     - 174.312, 123.360
     - R0
   * - 2
     - codeword buffer, channel 1 half 0
     - ``u_ldpc.u_buf2``
     - ``u_ldpc.u_buf2.u_ram``
     - 233.550, 123.360
     - R0
   * - 3
     - codeword buffer, channel 1 half 1
     - ``u_ldpc.u_buf3``
     - ``u_ldpc.u_buf3.u_ram``
     - 277.776, 123.360
     - R0
   * - 4
     - bit-loading table, channel 0 profile 0
     - ``u_ch0.u_lookup.u_table0``
     - ``u_ch0.u_lookup.u_table0.u_ram``
     - 11.610, 119.376
     - MY
   * - 5
     - bit-loading table, channel 0 profile 1
     - ``u_ch0.u_lookup.u_table1``
     - ``u_ch0.u_lookup.u_table1.u_ram``
     - 36.342, 119.376
     - R0
   * - 6
     - bit-loading table, channel 0 profile 2
     - ``u_ch0.u_lookup.u_table2``
     - ``u_ch0.u_lookup.u_table2.u_ram``
     - 57.078, 119.376
     - MY
   * - 7
     - bit-loading table, channel 0 profile 3
     - ``u_ch0.u_lookup.u_table3``
     - ``u_ch0.u_lookup.u_table3.u_ram``
     - 81.756, 119.376
     - R0
   * - 8
     - bit-loading table, channel 1 profile 0
     - ``u_ch1.u_lookup.u_table0``
     - ``u_ch1.u_lookup.u_table0.u_ram``
     - 11.610, 5.088
     - MY
   * - 9
     - bit-loading table, channel 1 profile 1
     - ``u_ch1.u_lookup.u_table1``
     - ``u_ch1.u_lookup.u_table1.u_ram``
     - 36.342, 5.088
     - R0
   * - 10
     - bit-loading table, channel 1 profile 2
     - ``u_ch1.u_lookup.u_table2``
     - ``u_ch1.u_lookup.u_table2.u_ram``
     - 57.078, 5.088
     - MY
   * - 11
     - bit-loading table, channel 1 profile 3
     - ``u_ch1.u_lookup.u_table3``
     - ``u_ch1.u_lookup.u_table3.u_ram``
     - 81.756, 5.088
     - R0
   * - 12
     - reorder descriptor RAM
     - ``u_reseq.u_ram``
     - ``u_reseq.u_ram.u_ram``
     - 294.300, 31.104
     - R0
