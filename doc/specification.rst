Specification of ocm
====================

``ocm`` is the OFDM downstream demapper and bonding resequencer of the cable modem SoC.
It takes equalized subcarriers of the modem's two OFDM channels, turns them into 4-bit LLRs and packs whole
codewords into ping-pong buffers for the LDPC decoder beside it. The decoder reads the codewords, decodes them and
returns the payload, in which we find the MAC frames. Their descriptors leave in sequence order for 16 bonded flows.
The SC-QAM receiver's 288-bit packet bus crosses the block through two register stages.

The block is hardened flat in ASAP7 at 1.0 GHz, with 13 SRAM macros and its own production test (full scan,
memory BIST on every macro, an IEEE 1149.1 TAP). There is one level, ``ocm``, with no partitions.
Ports and registers are specified in "Interface of ocm", which this note does not repeat.

The RTL is frozen at commit 27673b8. A later change needs a reason from a report, a review or a failing test,
written in its commit.

Release 1.1 makes one functional change, in the event counters of the register file (see "APB and registers").
It is made as an all-layer ECO on release 1.0's routed database, where the new cells are placed with every other cell
held and the routing is incremental. The ECO has its own sign-off configuration, level ``ocm_eco1`` in
``signoff/ocm_eco1.toml``, and builds in ``build/ocm_eco1/``. Release 1.0's RTL, testbench and scripts stay as they are,
and the change lives in patches under ``eco/`` that make applies to a copy.

The two-lane derivative, release 2.0, is release 1.1 with two demapper lanes per channel, the planned
configuration. It is laid out from its own synthesis on its own outline, as level ``ocm_lanes2`` in
``signoff/ocm_lanes2.toml``, and builds in ``build/ocm_lanes2/``. Its RTL is release 1.1's with one more patch
(``eco/lanes2_rtl.patch``), frozen at the commit given in the README. Everything else is release 1.1's: ports, clocks,
modes, memories, test structures and targets.

Release 2.1 is the derivative laid out again with spare cells and a metal revision field, as level
``ocm_lanes2_spares`` (``signoff/ocm_lanes2_spares.toml``, ``build/ocm_lanes2_spares/``). Its function is release 2.0's
with the read-only ``REVISION`` register (``eco/revision_rtl.patch``), and its core, die and pins are release 2.0's.
About 600 spare cells stand in clusters over the standard-cell field, so that a later fix can be made in metal alone.
A metal-only rehearsal on its routed database, level ``ocm_lanes2_meco``, proves that they serve. It is built and signed
off with the others but not released, and its only difference is metal revision 1 with the ``FIFO_HIGH_WATER`` register
(see "Interface of ocm").

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
     - derivative
   * - ``LANES``
     - 1
     - 1
     - 2
   * - burst rate a channel
     - one subcarrier a cycle
     - one subcarrier a cycle
     - one beat (two subcarriers) a cycle
   * - throughput, both channels
     - 2,000 subcarriers per 1,000 cycles
     - 2,000
     - 4,000
   * - ``ID``
     - 0x4F434D01
     - 0x4F434D02
     - 0x4F434D12
   * - event counters
     - cleared by a write
     - cleared by a read
     - cleared by a read
   * - a symbol's ``none`` descriptor
     - leaves when the next symbol's first beat meets it
     - as 1.0
     - leaves with its own symbol's first beat
   * - core (um)
     - 309.42 x 206.28
     - as 1.0
     - 313.47 x 208.98
   * - die (um)
     - 312.66 x 208.44 (65,171 um2)
     - as 1.0
     - 316.71 x 211.14 (66,870 um2)

Data flow
---------

Per channel, a beat of two subcarriers enters the ingress from the equalizer, meets the codeword start descriptors
decoded from the NCP, and reads its loadings from the active profile's table. Two demapper lanes make up to 12 LLRs each,
and the packer joins them into rows of 64 LLRs, written to the channel's free buffer half.
A finished codeword is offered on the LDPC port. The decoder owns the half until it releases it.

The decoded payload comes back 64 bits a cycle. The frame delineator finds the frames in it and passes one descriptor
per frame to the resequencer, which releases descriptors on ``desc_*`` in sequence order within each flow.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - count
   * - channel (ingress, lookup, demapper lanes, packer)
     - ``u_ch0``, ``u_ch1``
     - 2
   * - LDPC port with the four codeword buffers
     - ``u_ldpc``
     - 1
   * - frame delineator
     - ``u_delin``
     - 1
   * - resequencer with the reorder RAM
     - ``u_reseq``
     - 1
   * - pass-through
     - ``u_pt``
     - 1
   * - APB front end, register file
     - ``u_apb``, ``u_regs``
     - 1 each
   * - TAP, BIST controller
     - ``u_tap``, ``u_bist``
     - 1 each
   * - reset synchronizers
     - ``u_rst_core``, ``u_rst_apb``
     - 1 each

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - contents
   * - ``clk``
     - 1.0 ns (4.0 ns in scan shift)
     - datapath, buffers, delineator, resequencer, register file, BIST controller
   * - ``pclk``
     - 4.0 ns
     - APB front end
   * - ``tck``
     - 20 ns at least
     - TAP controller and its registers

The three clocks are asynchronous to each other except in scan shift, where the tester drives ``clk`` and ``pclk``
in phase at 250 MHz and they are timed as one clock. Apart from clock-gate outputs there is no generated clock.

Registers use synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
``rst_n`` and ``presetn`` each pass through a reset synchronizer (two flops, asynchronous assertion, release on the
second clock edge). The synchronizer flops and the TAP are the only flops with an asynchronous reset.
The core registers take a registered copy of the synchronizer's output, so that the assertion of the core reset is a
timed path from a flop like its release, and not a path from the pin to ten thousand D pins.
A clock-gated register with a synchronous reset has its gate enabled during reset.
At power-up ``rst_n`` and ``presetn`` must be low together for at least four ``pclk`` cycles with both clocks running.
A four-state simulation of the netlist showed that two ``pclk`` cycles leave the APB request toggle unknown when the
core leaves reset.

Each reset acts alone:

* ``rst_n`` resets the whole ``clk`` domain, configuration, counters and buffer ownership included.
  Every ready and valid output is held low at the top from the synchronizer's asynchronous assertion until the
  registered copy has also fallen, so these outputs fall with ``rst_n``, stay low for two cycles after its release,
  and no port accepts a transfer while the logic behind it is in reset.
  APB accesses meanwhile complete with ``apb_pslverr`` and no effect. The pass-through has no reset.
* ``presetn`` resets the APB front end. ``apb_pready`` stays low until the front end is out of reset.
  The core keeps its configuration.
* ``trst_n`` clears the TAP state, the current instruction, test mode, BIST enable and BIST mask asynchronously,
  without a ``tck`` edge. In the modem ``tck`` is stopped with ``trst_n`` low, so a synchronous reset could leave
  test mode or BIST enable set at power-up. Test mode would bypass the reset synchronizers and BIST enable
  would take the SRAMs away from traffic.

The APB handshake is a toggle pair across two reset domains. While the core is in reset, or sees the front end in reset,
it copies the front end's synchronized request toggle into its acknowledge, so its release makes no edge.
The front end holds its own toggle through ``presetn`` instead of copying, because copying would cancel a request that the
core may already have performed, and it starts no new access until the core has seen it leave reset.
So no access is replayed or lost across a reset of either side.

The block has four modes. Test mode and BIST enable are the TAP registers ``test_mode_q`` and ``bist_enable_q``,
and each mode's SDC sets them by case analysis on those register outputs.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - test mode
     - ``scan_en``
     - BIST enable
     - use
   * - func
     - 1.0 ns
     - 0
     - 0
     - 0
     - traffic
   * - shift
     - 4.0 ns, ``pclk`` in phase
     - 1
     - 1
     - 0
     - scan load and unload
   * - capture
     - 1.0 ns
     - 1
     - 0
     - 0
     - at-speed capture
   * - bist
     - 1.0 ns
     - 0
     - 0
     - 1
     - March C- on the macros

Test mode bypasses both reset synchronizers, so the tester drives the resets directly.
In shift the few functional crossings between ``clk`` and ``pclk`` (the APB handshake) capture nothing, because scan enable
selects the scan input. Their receiving D pins are cut by name in the shift SDC with that reason.
Scan paths across the two trees, lockup latches included, stay timed.

Units and pipeline
------------------

Ingress
~~~~~~~

The ingress registers each beat behind a two-entry skid buffer, so ``eqC_ready`` is a register output.
Descriptors enter an eight-entry FIFO. A beat is processed once the FIFO holds two entries, or one entry with ``last`` set,
or once the entry marked ``last`` of the beat's own symbol has left the FIFO.
Lane 0 compares its index and symbol with the head entry and lane 1 with the next entry when lane 0 matched,
otherwise with the head. Matched entries leave in the same cycle.
The last rule lets the rest of a symbol pass once its list is used up. Without it those beats would wait for the next
symbol's list, which the NCP decoder may only be able to produce from beats that are themselves waiting.

The rule needs no list to fit in the FIFO. Waiting for ``last`` would hang the channel on a symbol with nine starts,
because they fill the eight entries first. A symbol without a start sends a ``none`` descriptor with ``last``,
so its beats pass at once. At 16-QAM on 1,900 data subcarriers some symbols have no start, and without ``none``
their first beat would wait for a later symbol's list.

There are no first and last beat flags on the equalizer port. An entry whose symbol is 1 to 8 behind the beat's is stale
and is discarded when a beat meets it, one a cycle, while that beat waits. In releases 1.0 and 1.1 a symbol's ``none``
entry stays at the head until the next symbol's first beat finds it stale. With two lanes that cost the first beat
after every symbol without a start a cycle (16 stall cycles in the workload), so in the derivative the ``none`` entry
leaves with the first beat of its own symbol, whose rest then passes on the ``last`` rule. Descriptors are matched within their own symbol only.
Without the symbol count, a start at index 1,250 of the next symbol was matched inside a codeword longer than a symbol
(16-QAM on about 3,800 subcarriers). The counting rules are in "Interface of ocm", "Descriptor matching".

Bit-loading lookup
~~~~~~~~~~~~~~~~~~

Each profile has its own 256x128 table (32 loadings of 4 bits a row), so one row holds both subcarriers of a beat.
When a codeword boundary falls between the lanes, the old and the new profile's tables are read in the same cycle.
A profile is in use from the first lookup of a codeword on it to its last lookup, and the APB reaches a table only
while its profile is disabled and not in use. A codeword that names a disabled profile reads no table.

Demapper lanes
~~~~~~~~~~~~~~

``LANES`` sets the lanes per channel, 1 or 2. It is 1 in releases 1.0 and 1.1 (see "Size") and 2 in the derivative. A lane takes one subcarrier a cycle and makes up to 12 LLRs with the
arithmetic of "Interface of ocm", "LLRs". It has six stages: cross fold, gain product (one product per axis, since gain times T minus
the magnitude of gain times f equals gain times the fold), two stages of two folds, one of the last fold, and the final scale and
saturate, with each fold's scale and saturate in the stage after it. The latency is fixed and exported as ``LATENCY`` in ``ocm_pkg``. With ``LANES`` = 1 the block also builds,
and takes a beat every two cycles.

Constellations
~~~~~~~~~~~~~~

For loading *b* the block uses a rectangular grid of 2\ :sup:`mI` columns by 2\ :sup:`mQ` rows at odd multiples of Δ,
with mI, mQ and Δ as defined in "Interface of ocm", "LLRs". Each axis carries a Gray label. Bit *k* of an axis is 0 where
that axis's fold value f\ :sub:`k`, computed at the point, is positive. This is the reflected Gray code with bit 0 as the sign bit.
The equalizer scales its output so that the points fall on this grid (Δ = 512 at 16-QAM, 32 at 4096-QAM).

* Even *b* (16, 64, 256, 1024, 4096-QAM). The constellation is the square grid itself.
* Odd *b* (128, 512, 2048-QAM). The constellation is a cross. With H = 2\ :sup:`mQ`, the columns with \|I\| > 1.5·HΔ
  are moved into arms above and below the body. Point (I, Q) of those columns goes to
  (sign(I)·(HΔ - \|Q\|), sign(Q)·(\|I\| - HΔ/2)) and keeps its label.
  The body is 1.5·H columns by H rows and each arm H columns by H/4 rows. At 128-QAM (H = 8) the arms are the rows
  \|Q\| = 9Δ and 11Δ with \|I\| up to 7Δ, and the outer columns 13Δ and 15Δ are empty.

The cross fold of the interface is the inverse of this move. It is applied where \|y\| > HΔ and returns an arm point to
its place in the grid, so the axis folds then run as for the rectangle.

The fold result is the max-log LLR with each axis taken on its own, in the customary simplified form.
It differs from the exact minimum-distance value in these places:

* Square constellations. The sign always equals the bit of the nearest point. The magnitude equals the exact value
  (scaled by 1/(4Δ)) while the received coordinate is within 2Δ of the bit's nearest decision boundary, and is smaller beyond.
* Cross, arm-to-body boundary (\|y\| near HΔ, \|x\| ≤ HΔ). The fold decides arm or body correctly, but the bits in which
  an arm point and the body point next to it differ get full-size magnitudes where the exact value is near zero.
* Cross, cut corners (\|x\| > HΔ and \|y\| > HΔ). The fold takes the point as on the nearest arm column,
  \|x\| = (H - 1)Δ, so y keeps its sign and Q\ :sub:`0` is right. Where a body point is the nearest, the bits in which
  it differs from the nearest point of that arm column take the arm point's signs.
* Cross, beyond the body (\|x\| > 1.5·HΔ with \|y\| ≤ HΔ). The fold takes the point as on the outermost body column,
  \|x\| = (3H/2 - 1)Δ, which holds the nearest point, so every sign is right.

The 4-bit saturation hides most of the magnitude differences. Signs differ from the exact value only in the cut corners,
for received points more than 1Δ beyond the body's top row, and never in I\ :sub:`0` or Q\ :sub:`0`.

Packer
~~~~~~

The packer joins the lanes' LLRs (0 to 24 a beat) into a 64-LLR row and writes each full row to the codeword's half.
A boundary inside a beat splits it. Lane 0's LLRs close the old codeword and lane 1's open the new one in the other half,
in the same cycle and without a bubble. The old codeword's closing row can coincide with a full row of it, so a one-row
buffer holds the flush for the next cycle, when only the old half is written. The new codeword cannot fill a row in one
beat, so the two halves never need the same cycle.

Codeword buffers and ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has two 256x256 halves (16,200 LLRs in 254 rows). A half is free, filling, offered or owned
(register ``HALF_STATE``). The packer writes only a filling half and the decoder reads only an owned one, so the SRAM port
needs no arbitration. A beat that opens a codeword waits until the channel's next half is free, and ``eqC_ready``
falls behind it.

LDPC port
~~~~~~~~~

Finished codewords wait in an offer queue of four in completion order. A row read takes four cycles from the port:
the request is registered in the cycle it is accepted (n), the address and the ownership check in n + 1, the SRAM is clocked
with the bank select in n + 2, the output register loads in n + 3, and the decoder samples the data at edge n + 4.
A request to a half that is not owned reads no SRAM and returns zeros with ``ldpc_rd_error``.
A released half is not reported free until the reads accepted before the release have passed the SRAM.

Frame delineator
~~~~~~~~~~~~~~~~

The delineator has eight contexts, one for each channel and profile, and the payload carries its profile
(``ldpc_pl_profile``). A context holds a partial header, the bytes left of the current frame and the captured fields.
The contexts sit in a register file. The word's context is read, updated and written back in a two-stage pipeline,
with a bypass for back-to-back words of one context.

One context per channel was not enough. With codewords A1, B1, A2 on one channel, a frame of profile A that starts in A1
continues in A2. A single context took B1's bytes as part of A's frame.
A codeword with ``failed`` set ends only the frame of its own context. While hunting, the delineator checks a header at each
of the word's eight byte positions (eight CRC-12 checks over the current and the previous word).
A frame is at least 8 bytes, so at most one frame ends per word and one descriptor leaves per cycle.

Resequencer
~~~~~~~~~~~

Descriptors enter a 16-entry input FIFO. The head is classified by the flow table. Unsequenced ones and the in-order ones
of a flow that holds nothing leave without a RAM access. The rules are in "Interface of ocm", "Resequencing". We implement
them with these structures:

* A pool of 256 entries, shared by all flows. Every held descriptor takes one entry from a free list. An entry's descriptor
  lies in the reorder RAM, except at the head of its list, where the descriptor is also kept in the list's head register.
* 32 lists, one for each flow and channel, in arrival order, with head and tail pointers, the head descriptor and the
  tail's sequence number in registers. The link table (256 x 8 bits) is registers too.
* A spill list of arrivals not yet judged, in arrival order, with head and tail pointers and the head descriptor and its
  channel in registers. In the RAM, bit 54 of a spilled word holds its channel.
* Per flow: the synchronized flag, the expected number E and the gap timer, counted in ticks of a shared 256-cycle prescaler.

The pipeline has six stages: FIFO, classification, registered flags, pick, execute (at most one RAM access) and the
output. The arrival is picked first, whatever other flows and its own flow hold. A flow's other operations follow in this
order: the drop of a copy that has fallen behind, the release of a due head, and a timer skip. A flow is locked for two
cycles after it executes. The flags take a head refilled from the RAM in the cycle it is read, so the lock is enough
after a pop too. The arrival register is loaded in the cycle after its arrival is taken, and its flags a cycle later,
so the resequencer takes an arrival every three cycles while the FIFO holds one, and a flow's arrivals can use each of
its free cycles. A drain is not picked for the flow of an arrival that is being loaded or was loaded a cycle ago,
because its lock would delay that arrival.

The arrival's flags compare it with E, which does not yet count the flow's due heads, so the pick judges it as if they
had left. An arrival to be stored while its flow has a due head pops that head, releases it and is stored in its entry
in the same step. A flow whose arrivals come every three cycles thus releases one due entry with each, and its share of
the pool does not grow. An arrival ahead of E but not after its list's tail is not picked while its flow has a due head,
so the flow's drains run first and the arrival is then judged against the new E. A skip on a full pool is not picked
while any flow has a due head, because that head's drain frees an entry. Once a flow's gap timer has expired, an
arrival of the flow other than E is not picked until the timer's skip has been made. Without that wait, arrivals every
three cycles would keep the flow locked and put the skip off for as long as they came.

During such a wait the arrivals behind it leave the FIFO for the spill list. A spill is a pick of its own: it takes a
free entry and appends the FIFO head to the spill list. It is picked when the FIFO holds 12 or more while the arrival
register loads or its arrival has already waited a cycle, and whenever the FIFO holds 15. The arrival register takes the
spill list's head before the FIFO head, so arrivals are judged in the order they came and the rules above hold unchanged.
A load pops the spill list's head into the empty arrival register. An arrival released in order, dropped, synchronizing,
skipping or unsequenced does no list operation, so its pick also loads the next spilled arrival, and the head refilled
from the RAM is taken from the RAM output a cycle later. The spill list therefore drains at up to one arrival every two
cycles, faster than frames of 24 bytes come, while arrivals that store or pop cost a load of their own.

A spill never follows a spill in execute, because it would not see the new tail, so spills keep up with one frame every
two cycles. A spill below 15 takes only cycles in which the arrival cannot be taken, and the four entries above 12 hold
the frames that come meanwhile. At 15 a spill goes ahead of the arrival, so the FIFO does not reach 16. Levels of 8, 12 and
14 gave the same result in the stress runs of run r36, and 12 spills less often than 8 while leaving more room than 14.
A spill may take any pool entry but the last two, those that due releases free while an arrival waits included, so the
frames that come during the wait find room however full the pool was. A spill is picked only with three or more
entries free, so the pool keeps a free entry while the spill list holds arrivals, even where a spill from a FIFO one
short of full goes ahead of a store. While the spill list holds entries, an arrival
judged from it was loaded from its own entry, so the spill list never makes the pool look full to a store, and the
full-pool rule acts as it would with those arrivals in the FIFO. Spills stop while the output queue is full, so that a
low ``desc_ready`` fills the pipeline and then the FIFO, as before.

Each spilled arrival costs the RAM a write and a read. One that is then stored behind an entry of its list, or that
releases a due head of a longer list and takes its entry, costs two more RAM cycles, so a long run of such arrivals at
one every three cycles lets the spill list grow until the pool is full, and the FIFO can then fill.

An arrival equal to E while E is held is dropped as a copy. A copy marked stale after its twin's release is never due
and does not bound later arrivals on its list. An in-order arrival waits for its drop only where entries lie behind it
in its list, because one of those may be E, and skips and the release of a due head by an arrival always wait for it.
A skip on a full pool pops the flow's lowest head and stores the arrival in the freed entry in one step. In both steps
that store in a popped entry, when the pop reads the RAM for the next head, the arrival is written to the RAM a cycle
later, and nothing is picked in that cycle. An arrival equal to a head is not stored by a skip: the skip frees the
entry, and the arrival is looked at again and falls behind.

Within a list the sequence numbers increase, because a descriptor not after its list's tail is dropped as late.
The flow's next due entry is therefore the lower of its two list heads, and the lowest held sequence number on a skip
is found the same way. A store takes a free entry, so a held entry is never overwritten.

The pipeline was model-checked in two Murphi models (``make model``, outside CI). The message model takes each rule
as one atomic step, in any order, with 2 flows, 2 channels, a pool of 3 entries and sequence numbers modulo 8. Any
descriptor can arrive, of either flow or of none, on either channel and with any number, and a FLOW write can reach a flow
that holds nothing. Its whole state space is searched. The cycle model follows the RTL one clock at a time, with 2 flows,
2 channels, a pool of 3 entries, sequence numbers modulo 8, an output queue of 3 and a wait of one tick. Its FIFO
holds one frame, and a second only in a cycle that spills the first. It spills from one frame behind a loading or
waiting arrival with the RTL's reserve of two, because the reserve counts entries and not a share of the pool, so it
spills only into an empty pool and its spill list holds one entry. The message model, whose steps are atomic, keeps a
reserve of one. Flow 0 arrives on both channels with numbers from E - 1 to E + 3, and flow 1 on channel 0 only with E to
E + 2. Prescaler ticks and FLOW writes come in cycles without an arrival, and the output can stall in any cycle. The
word left in the head slot of an empty FIFO can name any flow or none, so it can hold back a drain of any flow for a
cycle. The search is breadth-first on one thread and stops 16 cycles after reset, five arrivals, enough for an in-order
arrival to meet a stale copy with an entry behind it. Four more start states replay a fixed run from reset and search
8 cycles on: an arrival that finds the pool full while another flow has a due head, both heads of one flow made due at
once, an in-order arrival held back by a full output queue, and the FIFO one short of full. A spill list of two entries,
appends to it, its head taken from the RAM output and the reload beside a taken arrival are not searched.

Both models check that each release of a flow is 1 to 4 after the previous one with the skipped numbers counted, that
every held number other than a stale head is E or ahead of it, that each list rises from its first entry that is not a
stale copy, and that arrivals equal releases, drops and held entries in every step. The cycle model also checks that
every entry is on exactly one list, the spill list or the free list, that arrivals are judged in the order they came,
that a released descriptor is the one stored, that a cycle makes at
most one RAM access, and that the pool drains within 24 cycles with the output ready and no arrivals. The message model
checks that the pool can always drain. Both check that an arrival dropped as late is behind E, held, or not after its
list's tail and not the number that follows the flow's due entries, and that a skip on a full pool finds no due head.
Both check that no skip is judged while arrivals wait in the pool, and the cycle model that the pool keeps a free entry
while the spill list holds one, which is the check that fails with a reserve of one. An arrival of a flow whose gap
timer has expired waits in both unless it equals E. The message model checks that the skip then goes to the entry that
was lowest when the timer expired, and the cycle model that the skip comes within 12 cycles while late frames of the
flow keep coming. In-order arrivals can pass a stale copy alone in its list any number of times, so the message model
does not check its number. The models found these rules, which the design follows:

* An arrival is taken ahead of its flow's due entries and judged as if they had left. One equal to E while E is held
  is dropped as a copy, so an arrival moves E past no held entry other than a stale copy. One to be held releases a due
  head and takes its entry. One not after its list's tail waits while a head is due or a stale copy has entries behind
  it, since the number that follows the due entries must not be dropped as late.
* A skip on a full pool waits while any flow has a due head, whose drain frees an entry.
* An arrival other than E waits while its flow's timer has expired and is then judged against the E that the skip
  sets, so a number below the lowest held entry that arrives once the timer has expired is dropped as late.
* A release from a head marks the other channel's head stale when it holds the same number. A stale copy is never due,
  it is dropped before the flow's other drains, and a skip waits for it, because it would count as the lowest head.
* An in-order arrival waits while a stale copy has an entry behind it in its list, because that entry can be E and
  would be released a second time after the arrival. A stale copy alone in its list holds back no in-order arrival
  and does not bound the late test.
* A skip on a full pool releases the lowest held entry and stores the arrival in the freed entry. An arrival equal to a
  head of its flow is not stored, because it can be a copy of the number the skip releases. The entry returns to the free
  list, and the arrival is looked at again, to fall behind or to be stored as a copy of the other head.
* When the arriving flow holds nothing and the pool is full of other flows, the flow skips to the arrival itself.
* A skip can be 32,767 numbers, so a release is 1 to 32,768 after the previous one of its flow.
* ``flow_busy`` covers held entries and an arrival of the flow in the pipeline, so a FLOW write is refused then.

The pool replaced a window of 16 slots per flow. At rate 8/9 a codeword carries about 1,800 bytes, 25 frames of 72 bytes.
With frames 1 to 20 of a flow in a channel 0 codeword ahead of frame 0 in channel 1, the window skipped forward at frame 16
and then dropped frame 0 as late, although the wait had not expired. The pool skips a gap only when the timer expires or
when it is full. A full pool holds 256 frames of all flows ahead of their gaps. At the highest frame rate (a 64-bit word
a cycle and frames of at least 64 bytes, at most one frame per 8 cycles) that is a skew of 2,048 cycles, about 2.0 us.
The default wait (16 units, 4,096 cycles) is longer, so at that rate the pool and not the timer bounds the skew.

A flow starts unsynchronized after reset and after its FLOW entry is written, and its first descriptor sets E.
With E reset to 0, a sender at sequence 40,000 after a core reset had every frame dropped as late for 25,536 frames.

Pass-through
~~~~~~~~~~~~

Two register stages from ``pt_in_*`` to ``pt_out_*``. The data stages are clock gated by valid, the valid flops run freely,
and there is no reset, so a core reset never drops SC-QAM packets.

APB and registers
~~~~~~~~~~~~~~~~~

The front end on ``pclk`` holds the access and toggles a request to the register file on ``clk``, which answers with a toggle.
Both cross through two-flop synchronizers. A table row is written from a 96-bit staging register when its fourth word arrives.
The register file refuses table accesses to a profile that is enabled or in use, and FLOW writes to a flow that holds entries
or has an arrival in the resequencer's pipeline.
The 17 event counters take their increments from registered event flags. A counter read returns the count of the cycle
in which the register file takes it and, on the same edge, loads the counter with that cycle's increment in place of 0,
so no event falls between two reads. A write to a counter is ignored without an error. In release 1.0 a write of any
value cleared the counter and dropped the event of its cycle.

TAP
~~~

IEEE 1149.1 controller with a 4-bit instruction register (IDCODE, SCAN, BIST_CTRL, BIST_STATUS, BYPASS) and no boundary register,
since the chip's boundary scan lies elsewhere. The state, the current instruction, ``test_mode_q``, ``bist_enable_q`` and the mask
reset asynchronously on ``trst_n``. The instruction shift stage is loaded in Capture-IR and needs no reset. ``tdo`` comes from a rising-edge register, not the falling edge of the standard,
because a falling-edge launch leaves only half a period for the path, and against the 10 ns output delay it fails
by about 0.15 ns (estimate).

``bist_enable_q`` drives the collars' mode directly (it is static) and reaches the controller through a two-flop synchronizer
and an edge detector as the start pulse. Running and done return to ``tck`` through two-flop synchronizers. The fail flags,
first macro and address are stable once done is seen.

Memory BIST
~~~~~~~~~~~

The controller runs March C- at full speed on all unmasked macros in parallel, 10 operations per address, so a run takes
2,566 cycles with running set (2,560 for the operations and 6 for the last compares), measured on the RTL with a probe of the controller's flags. It sends commands over a bus that is registered at every collar, so the distance to the tables
and the reorder RAM costs latency, not frequency. A collar compares ``rd_out`` in the cycle after the read (XOR and a
256-input OR) into a sticky fail flag and keeps the address of its first miscompare.
The first failing macro reported is the lowest-numbered macro whose fail flag is set, with its collar's first failing address.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - size (um)
     - BIST numbers
   * - codeword buffer halves
     - ``fakeram7_256x256``
     - 4
     - 33.25 x 84
     - 0 to 3
   * - bit-loading tables
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84
     - 4 to 11
   * - reorder pool
     - ``fakeram_256x64``
     - 1
     - 16.72 x 42
     - 12

The macros take 23,110 um2. Their pins lie on the left edge on M4, and M1 to M4 are blocked over them, so M5 to M7 pass over.
Each macro sits in a wrapper with its BIST collar, and the chip enable is forced off while ``scan_en`` is high.
The fakeram views are typical only, so timing carries a 10% derate on them and every power and IR figure resting on them is an estimate.

Size and floorplan
------------------

The first synthesis of the full design (run record "First synthesis of the full netlist") gave 63,515 cells and 16,391
flops with one demapper lane per channel, against the plan's estimate of 52,000. Two lanes per channel gave 70,216, so
``LANES`` is 1, the nearer. The netlist is flat, so the table gives flops by unit, which the register names keep.

.. list-table::
   :header-rows: 1

   * - part
     - flops
   * - resequencer: input FIFO, pool lists with their head descriptors, 256-entry link table, timers
     - 7,173
   * - packers (2)
     - 2,404
   * - frame delineator, eight contexts
     - 1,668
   * - bit-loading lookup with the table access port (2)
     - 1,142
   * - demapper lanes (2)
     - 895
   * - ingress, descriptor FIFO and matching (2)
     - 894
   * - register file and counters
     - 869
   * - pass-through
     - 578
   * - LDPC port
     - 538
   * - APB front end, BIST controller, TAP, synchronizers
     - 230
   * - total
     - 16,391

The resequencer is the main difference from the plan. Keeping each list's head descriptor and the link table in flops lets
a list release one entry a cycle with one RAM access, and replaced a window of 16 frames per flow that lost data.
Layout adds hold and repair buffers; the runs table gives the counts after each stage.

Outline
~~~~~~~

Starting utilization is the area of the cells after scan replacement plus the macros, over the core, at the floorplan.
The floorplan script computes the core from the netlist: 16,321 scan flops and the other cells come to about 10,700 um2,
and with 23,110 um2 of macros 53% gives a core of 309.4 x 206.3 um (63,827 um2) at 3:2, long edges north and south,
and a die of 312.7 x 208.4 um. The placed design starts at 52.95%.

The derivative is sized by the same rule from its own synthesis (run record "Two-lane derivative: first synthesis and
outline"): 69,919 cells and 17,271 registers, of which 17,201 become scan flops, and 11,575.5 um2 of cells after scan
replacement. With the same macros that gives a core of 313.47 x 208.98 um and a die of 316.71 x 211.14 um (66,870 um2),
52.95% at the start. The macros keep their places relative to the core's edges, so the gain goes to the logic area and
to the channel between the two tiers of tables. Pins keep release 1.0's edges, layers and order, each at the same
fraction of its edge and then on the nearest track of its layer that keeps the order.

The derivative's own layout settings (``flow/ocm_lanes2.tcl``) differ from release 1.0's in three places, each
from a run that failed without it (run records "Two-lane derivative: placement to global route" and "Two-lane
derivative: routing and closure"):

* global placement is also routability-driven, to spread the doubled select logic under the upper tier of tables;
* the port buffers are held through repair, which had removed two of them;
* the route stage repairs the scan enable tree's design rules with ``scan_en`` taken off its constant, since the
  flow's timer passes no slew down a constant net and sign-off judges it.

Release 2.1 takes release 2.0's die and core as they stand in release 2.0's floorplan, as it takes the pins, so
that its abstract matches release 2.0's and the chip can take either. Its starting utilization is reported, not
solved for: 52.97% (run record "Release 2.1: spare cells and the revision field").

Spare cells
~~~~~~~~~~~

Release 2.1 carries spare cells for metal-only fixes. A cluster holds 20 cells: two SDFHx1 scan flops, two each of
NAND2x1, NOR2x1, XOR2x1, INVx1 and BUFx2, one each of AOI21x1, OAI21x1, AOI22x1, OAI22x1, INVx3 and BUFx4, and a
TIEHIx1 and a TIELOx1 whose nets tie the others. A gate's inputs sit at its controlling value, outputs are open, and
the spare flops have D, SI and the clock low and SE on the scan enable tree, so they load no clock and stay off the
chains while unused. Every spare is fixed and ``dont_touch``.

Clusters stand on a grid over the standard-cell field, in rows that no macro, halo or blockage covers. No register may
lie farther than 30 um from a cluster's middle. A square tile keeps all its points within half its diagonal of the
centre, so the pitch is at most 30 x sqrt(2) = 42.4 um, which on the core gives 8 x 5 tiles of 39.18 x 41.80 um.
Tiles without registers get no cluster, and a cluster whose registers all lie within reach of others is dropped.
Three more clusters stand beside the register block, where register-map fixes land. The layout has 32 clusters and
640 spare cells, 0.75% of the routed cells.

Each of the eight ``REVISION`` tie cells has a TIEHIx1 abutting it in the same row, so that a metal change can move
the bit's net from one tie to the other. Ties and nets are held from the floorplan on.

Floorplan
~~~~~~~~~

The channels flow from the west edge to the north edge, and frames from the north edge to the east.
The sums below are worked for the plan's core of 300 x 200 um. The floorplan script places the macros by the same margins
on the core that it computes, so the extra 9 um of width and 6 um of height of the built core go to the gap east of the
table block and to the logic area. Columns, west to east:

* x 0 to 8: equalizer pins and ingress registers.
* x 8 to 100: table block, 4 x 16.72 + 2 x 8 (pin channels) + 4 (gap) + 4 (halos) = 90.88 um in 92.
  In each tier two pairs face each other (MY then R0) across an 8 um pin channel that holds the lookup select and the collars.
* x 100 to 108: gap, which takes the width that the rounded outline adds.
* x 108 to 300: buffer row and logic area, 4 x 33.25 + 4 x 11 (pin channels) + 15 (centre gap) = 192 um.
  Each buffer is R0 with its own pin channel on its west side. The centre gap (x 196.5 to 211.5) holds the LDPC input and
  address registers, the bank select and the 256 output registers, under the LDPC pins. Buffers 0 to 3 lie west to east,
  and buffer 3 is flush with the east edge.

Rows, south to north:

* Table block: 4 + 84 (channel 1 tier) + 24 (channel between tiers) + 84 (channel 0 tier) + 4 = 200 um.
* East of x 108: 114 (logic area) + 2 (halo) + 84 (buffer row, y 116 to 200, flush with the north edge) = 200 um.

The logic area (x 108 to 300, y 0 to 114, about 20,900 um2 after the reorder RAM) holds channel 0's lookup, lanes and packer
above channel 1's, the delineator and the resequencer east of them, and the APB, TAP and BIST controller at the east edge.
The reorder RAM (R0) stands against the east edge (x 283 to 300, y 30 to 72) beside ``desc_*``.
Channel 1's write bus runs north-east past channel 0's logic to buffers 2 and 3, with a register stage if placement asks for one.

The pass-through runs up the east side. Stage 1 sits at the south pins (x 236 to 298), stage 2 just south of buffers 2 and 3,
and the last hop goes over those buffers on M7 to the north pins. Only R0 and MY are used, each macro has a 2 um halo,
and narrow channel mouths get soft blockages. The scripts find every object by query.

The buffer pin channel is 11 um wide, 7 um of it free of halo. It carries 266 inputs up from the packer on 706 vertical
tracks (M3, M5 and M7), 38% of them. The 256 outputs run on M6 over the buffers that lie between the pin channel and the centre gap.
Over buffer 1, the busiest, buffers 0 and 1 use 512 of the 1,312 tracks (39%). A table pin channel of 8 um has 513 vertical tracks for the two tables' 276 inputs.

Pins
~~~~

Counted from the port widths in "Interface of ocm". Capacity assumes a pin on every second track of the edge's two layers.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - capacity
     - use
   * - west (200 um)
     - ``eq0_*``, ``eq1_*`` (106 each)
     - 212
     - M4, M6
     - 3,645
     - 5.8%
   * - north (300 um)
     - ``ldpc_*`` (371), ``pt_out_*`` (289)
     - 660
     - M5, M7
     - 5,469
     - 12.1%
   * - south (300 um)
     - ``pt_in_*`` (289), ``clk``, ``rst_n``
     - 291
     - M5, M7
     - 5,469
     - 5.3%
   * - east (200 um)
     - ``desc_*`` (66), APB (85), ``pclk``, ``presetn``, TAP (5), scan (33)
     - 191
     - M4, M6
     - 3,645
     - 5.2%
   * - total
     -
     - 1,354
     -
     -
     -

The groups are local, so the local use matters more. The LDPC pins spread over x 165 to 235 on M5 and M7 (1,276 places, 29%).
The ``pt_out_*`` pins lie over buffers 2 and 3 on M7 only (x 236 to 298, 484 places, 60%), and ``pt_in_*`` under them on the
south edge (1,130 places, 26%). Channel 0's equalizer pins take the upper half of the west edge and channel 1's the lower half.

Timing budgets
--------------

At SS, 0.63 V, 100 C, a 1.0 ns period less 30 ps of uncertainty leaves 970 ps. The figures are estimates from the plan
and will be replaced by the placed timing.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - equalizer inputs, 400 ps outside
     - 570 ps to the first flop, which sits within 30 um of its pin
   * - LDPC port, 450 ps outside
     - 520 ps, output registers in the centre gap under the pins
   * - descriptors, 500 ps outside
     - 470 ps
   * - pass-through, 550 ps outside on each side
     - 420 ps, the last hop of about 90 um on M7 taking about 200 ps
   * - pass-through stage 1 to stage 2, about 110 um
     - one cycle
   * - APB (2.0 ns outside) and TAP (10 ns outside)
     - half the period
   * - buffer read: clk to ``rd_out`` 218 ps x 1.1, 4:1 bank select, up to 90 um of wire, setup
     - about 470 ps
   * - demapper fold stage (two folds of 20-bit abs and subtract)
     - about 550 ps
   * - resequencer link-table read (256:1 by 8 bits) and head update
     - about 500 ps
   * - BIST compare: ``rd_out``, XOR, 256-input OR, fail flop
     - about 450 ps

Placed timing at SS, with scan flops, clock gates, 5% OCV and the uncertainty, must be within 5% of the period
(no worse than -50 ps) before routing starts. Shift hold at FF is mended on scan-in pins only, never on functional D paths.
SRAM input hold is met mainly by the early SRAM clock.

DFT
---

Every ``clk`` and ``pclk`` flop becomes a scan flop (SDFH, which has only QN, so chains invert). There are 16 chains on
``scan_in[15:0]`` and ``scan_out[15:0]``, stitched in placement order after the first global placement.
The final netlist has 16,321 scan flops, in one chain of 1,021 and fifteen of 1,020, and the 2% limit allows at most
20 flops between the longest and the shortest. A load takes 1,021 shift cycles, 4.1 us at 250 MHz.

* A lockup latch (DLLx1, which timing repair sized up to DLLx2) is placed wherever a chain passes from one clock tree to the other. The ``pclk`` flops are kept
  together at the end of chain 15, so the final netlist has one such crossing and one latch.
* Clock gates are ICGx1 behind the ``clock_gate`` wrapper, with SE on ``scan_en``, so every gated clock runs in shift.
* The SRAMs are black boxes for test. Their outputs are unknown in capture, and the collars hold the chip enables off in shift.

Off the chains stay the TAP with all 64 ``tck`` flops (they hold test mode through scan and reset on ``trst_n``), the six
flops of the three reset synchronizers (asynchronous reset, bypassed in test mode) and the clock-gate latches.

Power and IR
------------

Power rails are followpins on M1 and M2, and the mesh is on M8 and M9 (1.6 um straps, one of each net every 8 um;
release 2.1's M8 straps are 1.8 um wide, one of each net every 6 um).
Narrow M7 straps (0.16 um, one of each net every 8 um) join the two: via stacks rise from the rails and from the macros'
M4 supply pins to M7, and M7 meets M8 at every crossing. A stack from M2 straight to M9 is blocked wherever an M8 strap
lies over the rail, which left two thirds of the rail stacks out of the first layout. The V6 cuts stand at 78 nm and
the V8 cuts at 114 nm, the deck's spacing rules. Signals use M1 to M7, and the M7 straps take about 6% of the M7 tracks.

The rails are 18 nm wide, about 28 ohm/um for M1 and M2 together, so the strap pitch along a rail sets the local drop
where cells are dense. The pass-through's port buffers, packed against the south edge under its 288 input pins, draw
about 20 uA per um of rail, which is 20e-6 x 28 x 8^2 / 8 = 4.5 mV in the middle of an 8 um span. At 16 um the same
spot read 26 mV, over the limit.

The bumps form a 50 um array with VDD and VSS on alternate sites, a checkerboard, so each rail has a bump every 70.7 um on
the diagonal. Where the array sits over the block is the chip's choice, so release 2.1's IR checks run at four alignments:
centred on the die, and shifted from there by half a pitch in x, in y and in both. On the die of 316.71 x 211.14 um these
give 35, 30, 28 and 24 sites. The shift in both has the fewest: 24 sites, 12 per rail, whose outer rows and columns
lie 25 um further in. The sign-off's full-load run takes its feed points. The four alignments are symmetric about the
die's centre lines, but the chip can place the array at any offset and either rail on the lowest-left site. A 6 x 4
array can then have its first column 16.72 to 50 um from the west edge and its first row 11.14 to 50 um above the
south edge, so an edge can lie almost 50 um from the nearest bumps. No run has computed the drop at such an alignment,
so our IR figures hold at the four alignments checked and are not known elsewhere. Each bump is modelled as a 20 um landing pad with
feed points on the M9 straps under it. A rail's bumps carry twice the current of a grid with a bump of each rail every
50 um, and the mesh is sized for that. At the shift in both the worst pin, a port buffer of the pass-through on the
south edge, lies 29 um below the first bump row, and with release 2.0's mesh it read 2.94% at 1.25 times full load.
Release 2.1's M8 straps are therefore closer and wider, which gives the M7 straps more crossings with the mesh. M9 keeps
release 2.0's straps, which are the supply pins of the abstract. Releases 1.0 to 2.0 were checked at the centred
alignment only.

The limit is 3% static drop per rail at 1.25 times the higher of full load (both channels bursting) and scan shift.
Static drop is linear in current, so the check runs the full-load workload at 1.0 times against 2.4%.
Shift drop comes from our own run on the activity of the shift simulation, where every chain toggles at 250 MHz.

.. list-table::
   :header-rows: 1

   * - load
     - power (estimate)
   * - four 256x256 buffers at 6 mW
     - 24 mW
   * - nine smaller macros at 2 mW
     - 18 mW
   * - logic at full load
     - 40 to 60 mW
   * - total
     - 82 to 102 mW, 1.4 to 1.7 W/mm2

The SRAM figures are the specification's, and the logic figure is an estimate until the workload's activity is annotated.
Every IR result rests on the typical-only fakeram views and is an estimate.

Throughput
----------

With two lanes a channel accepts one beat, two subcarriers, a cycle: 4,000 subcarriers per 1,000 cycles for both channels,
with no bubble at a profile switch, mid-beat included. At 4096-QAM that is 48 LLRs a cycle, about 43 payload bits at rate 8/9,
within the 64-bit payload port.

The testbench's workload run drives both channels at full burst rate with mid-beat profile switches and prints
``FIGURE subcarriers_per_kcycle`` (both channels) and ``FIGURE lane_occupancy_permille`` (subcarriers accepted per lane-cycle),
over the window from the first to the last accepted beat. The specification asks at least 1,980 and 990.
A design without bubbles gives 4,000 and 1,000 with two lanes, and 2,000 and 1,000 with one.
The derivative's testbench also prints ``FIGURE ingress_stall_cycles``: the pairs of channel and cycle in the same window
in which the channel holds a valid beat and has a free or filling buffer half for it (the half of the open codeword for
a beat that continues it, the next half for a beat that opens one), but ``eqC_ready`` is low. A half is the decoder's
from its offer to its release, as seen at the ports, and a released half counts as free from the second ``clk`` edge
after its release. The derivative's limits hold the figure at 0, since a stall at
every profile switch can still pass both throughput goals. Releases 1.0 and 1.1 have no stall figure.
The testbench takes the lane count from the design and not from a plusarg, because it may not read the
parameter (the same bench runs on flat netlists). A channel's peak rate over any 64 cycles, rounded, is its
number of lanes, since a lane takes one subcarrier a cycle. A single gap between beats is not used, because
the ingress skid buffer can take two beats back to back with one lane. `make bench_lanes2` runs the workload
on a copy of the RTL with ``LANES`` = 2. Note that a design whose lanes never reach their full rate for 64
cycles would be counted with fewer lanes, so the lane count rests on the peak and not on the parameter itself.

Verification
------------

* The self-checking testbench runs workload, orders, codewords, frames, reseq, reseq_drops, apb, ldpc, reset_core,
  reset_split, tap and bist_fault, on RTL and on netlists. The codewords run ends with descriptor lists that go stale
  (a start never reached, a symbol without starts, lists that arrive late), and bist_fault seeds a stuck bit in every
  macro and checks each collar's fail flag and first address through the mask.
* The resequencer's ordering is model-checked in Murphi (``make model``): one model of the messages and one of the
  pipeline, cycle by cycle, at the smallest size at which requests collide.
* Our own scripts cover the scan shift through every chain, BIST on the final netlist with a good and a seeded bad macro,
  a four-state reset simulation, chain balance, utilization, SLVT share (at most 32% of cells), pin sides, macro orientation
  and keep-outs, routing layers, clock skew and insertion delay, and IR drop in shift at 1.25 times.
