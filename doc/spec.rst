===========================
Marshland-AMO specification
===========================

1. Design
=========

Marshland-AMO applies set and test-and-set operations to a visited bitmap of
262,144 vertices, held as 4,096 words of 64 bits. Two request ports each
accept one request per cycle at 800 MHz. The top subtracts the segment base,
checks the range, hashes the word to one of four identical slices and
allocates a slot in the port's reorder buffer (ROB). Each slice gathers the
requests to one word in a window, schedules the merged words onto four
single-port SRAM sub-banks and runs one read-modify-write per word, with
forwarding for a word that is still being written. The completions return to
the two reorder buffers, which release the responses of each port in its
acceptance order. The block sustains 2 requests per cycle on random vertices.

The behaviour at the pins and registers is given in the Marshland-AMO port
and register guide. This specification gives the structure behind it, its
timing and its physical plan.

1.1 Levels and names
--------------------

The block is built as two levels. The names below are fixed, and the sign-off
limits use them.

.. table:: Levels and names

   ======================  ============================================================
   Item                    Name
   ======================  ============================================================
   top module and level    ``amo_top``
   slice module and level  ``amo_slice``, hardened, instances ``u_slice0`` to ``u_slice3``
   clocks                  ``core_clk`` (port, 1,250 ps), ``cfg_clk`` (port, 2,500 ps)
   modes                   ``func``, ``shift``
   resets                  ``core_rst_n``, ``cfg_rst_n``, synchronous, active low
   SRAM wrappers           ``amo_bank_sram`` (fakeram_256x64), ``amo_rob_sram``
                           (fakeregfile_128x64)
   sizing parameter        ``WINDOW_DEPTH`` = 24 (8 to 24 accepted)
   ======================  ============================================================

The block holds 18 SRAM macros, four fakeram_256x64 in each slice and one
fakeregfile_128x64 in each reorder buffer. The SRAMs and the clock gates are
instantiated only through their wrappers.

1.2 Limits
----------

The specification's limits are listed below. Timing is checked at SS, 0.63 V,
100 C, and hold also at FF, with extracted parasitics and 5% on-chip
variation. The SRAM views are typical only, so every figure that rests on an
SRAM model is marked as an estimate.

.. table:: Limits

   ===============================  =====================================================
   Item                             Limit
   ===============================  =====================================================
   clock uncertainty                setup 40 ps, hold 8 ps
   request ports                    550 ps input delay
   response ports                   500 ps output delay
   AXI4-Lite ports                  1,300 ps input and output delay of 2,500 ps
   skew                             80 ps within a slice, 100 ps across the block
   insertion delay                  600 ps, 700 ps on ``cfg_clk``
   SLVT cells                       at most 32% of instances, LVT unrestricted
   idle standard-cell power         at most 15% of full load (clocks on, no traffic)
   clock-gated flip-flops           at least 90%
   static IR drop                   3% per rail, 0.5% in a slice and 2.5% at the top
   utilization                      52% per slice on the routed database
   channels between slices          at most 12 um wide
   sustained rate                   2 requests per cycle, bench figure at least 1.99
   latency                          20 cycles with no bank conflict
   ===============================  =====================================================

A flip-flop counts as clock-gated only when the enable of every gate above it
can be 0 in functional mode. A flip-flop behind an always-enabled gate counts
as ungated.

2. Address map and hashing
==========================

A request addresses bit ``offset = (vertex - SEG_BASE) mod 2^32`` of the
bitmap. An offset of 2^18 or more is out of range. Such a request changes no
state, never reaches a slice and gets a response with ``error`` set.

Inside the range the word index is ``w = offset[17:6]`` and the bit within the
word is ``offset[5:0]``. The word is placed as follows.

- ``bank = w[3:2] ^ w[5:4] ^ w[7:6] ^ w[9:8] ^ w[11:10]``
- ``slice = w[1:0] ^ bank``
- ``addr = w[11:4]``

The mapping is a bijection of the 4,096 words onto four slices, four
sub-banks and 256 addresses, because ``addr`` gives ``w[11:4]``, the bank then
gives ``w[3:2]`` and the slice gives ``w[1:0]``. A sweep of the segment at any
power-of-two stride up to 1,024 words visits the four slices equally
often, so sequential and strided traffic spread over all slices. Note that two
neighbouring words can share a slice (words 7 and 8 both map to slice 2), so
the spread holds over a sweep and not for every step.

3. Ports
========

The top pins and the register map are given in the port and register guide,
sections 3 and 8. The slice ports are listed below, where N is 0 or 1 and
lane N carries the requests of port N.

.. table:: Slice ports

   ========================  =====  =====  ===============================================
   Port                      Dir    Width  Description
   ========================  =====  =====  ===============================================
   ``core_clk``              in     1      core clock
   ``core_rst_n``            in     1      core reset from the top's reset stage
   ``sreqN_valid``           in     1      request on lane N
   ``sreqN_bank``            in     2      sub-bank
   ``sreqN_addr``            in     8      SRAM address
   ``sreqN_bit``             in     6      bit within the word
   ``sreqN_op``              in     1      0 set, 1 test-and-set
   ``sreqN_slot``            in     7      ROB slot of port N
   ``sreqN_credit``          out    1      one lane FIFO entry freed
   ``srspN_valid``           out    1      completion for ROB N
   ``srspN_slot``            out    7      ROB slot
   ``srspN_won``             out    1      the test-and-set set its bit
   ``ctl_window_len``        in     2      window length in cycles, minus one
   ``ctl_clear``             in     1      clear request
   ``ctl_clear_busy``        out    1      the slice is draining or clearing
   ``ctl_clear_done``        out    1      every word of the slice is 0
   ``evt_merged``            out    2      requests merged this cycle
   ``evt_words``             out    3      word read-modify-writes this cycle
   ``evt_stalls``            out    3      sub-banks with a closed entry waiting and no grant
   ``test_mode``             in     1      static, 1 in scan modes
   ``scan_en``               in     1      static, 1 in scan shift
   ``scan_in``               in     6      scan chain inputs
   ``scan_out``              out    6      scan chain outputs
   ========================  =====  =====  ===============================================

Every slice input goes straight into a flip-flop and every slice output comes
straight from one. The static inputs ``test_mode`` and ``scan_en`` are the
exceptions and are named as such in the slice constraints. The completion
outputs carry no ready, because the ROB status flip-flops take every
completion in the cycle in which it arrives.

4. Slice
========

4.1 Units
---------

The slice units are listed below in data-flow order with their first cell
estimates. A figure covers every instance of its unit.

.. table:: Slice units

   ==========================  ============================================================  ======
   Unit                        Function                                                      Cells
   ==========================  ============================================================  ======
   ``slice_ingress``           two lane FIFOs of 6 entries, credit return to the top            900
   ``amo_window``              ``WINDOW_DEPTH`` entries, each with bank, address, age and    11,000
                               8 request slots (port, ROB slot, bit, op, result)
   ``amo_sched``               oldest-first pick of a closed entry for each free sub-bank     1,500
   ``amo_rmw`` (x4)            read, modify and write of one sub-bank with forwarding         2,800
   ``amo_resolve`` (x4)        old bits and the oldest-first priority encode                  2,400
   ``slice_resp``              oldest-first completion select, one per port per cycle           600
   ``slice_clear``, control    clear sweep, control, root clock gate, scan                    1,000
   hold buffers                SRAM inputs and shift paths                                    2,800
   total                                                                                     23,000
   ==========================  ============================================================  ======

The estimates above were made for 16 entries. In the flow's synthesis an
entry costs about 1,600 cells, and the slice comes to 48,466 cells at 24
entries (run R9). ``WINDOW_DEPTH`` is 24, because no load under the latency
conditions uses more than 22 entries (section 13.5). The syntheses at 16 and
20 entries are in the run record Window depth and lane waits.

4.2 Window
----------

The window compares both lanes against every open entry and against each
other in one cycle. A hit appends a slot that holds the request's bit. A
miss allocates an entry. Lane 0 is older than lane 1 within a cycle. When
both lanes miss and only one entry is free, the lanes take it in turn, so
neither port starves. When both lanes hit an entry with one free slot, lane 0
takes the slot and lane 1 opens a new entry for the word in the same cycle.
When both lanes miss on one word, lane 0 opens the entry and lane 1 joins it
in the same cycle. New entries take the two lowest-numbered free entries. The
turn between the lanes for a single free entry changes only when both miss,
and lane 0 has the first turn after reset.

Each port holds at most 9 requests between its pins and the head of its
lane: one in the input register, two in the skid buffer and six behind the
lane credits. While both lane heads miss, the two lanes' allocations differ
by at most 1 over any stretch of cycles, so the ports' acceptance counts
differ by at most 1 + 2 x 9 = 19. The port and register guide, section 5.3,
states this bound for a load that keeps both heads missing.

An entry allocated in cycle c fixes its closing cycle at c+L, where L is the
window length (1 to 4) in force at allocation, and takes merges in cycles c+1
to c+L. It closes earlier when its 8 slots are full. A later request to a
closed word opens a new entry. A write to ``WINDOW`` therefore applies only to
entries opened after it reaches the slice.

A credit returns to the top for every request that leaves a lane FIFO, hit
or miss. With no free entry, a head that misses stays in its FIFO, and the top
holds requests for that slice once its credits run out. Under the latency
conditions of section 13.5 a head never waits, because the window holds 24
entries and no load that meets them needs more than 22.

4.3 Scheduler and sub-bank timing
---------------------------------

The scheduler picks the oldest closed entry for each free sub-bank. Each
sub-bank runs three stages after its grant in cycle g, and its single port is
used twice, as listed below.

.. table:: Sub-bank stages

   =========  =======  ==============================================================
   Cycle      Stage    Action
   =========  =======  ==============================================================
   g          grant    oldest closed entry of the sub-bank selected
   g+1        RD       SRAM read at the end of the cycle
   g+2        MOD      read word registered, slot bits ORed, forwarded data selected
   g+3        WR       SRAM write at the end of the cycle, resolve
   =========  =======  ==============================================================

A sub-bank that granted in cycle g may grant again in cycle g+1, but never in
cycle g+2, because that grant's read would fall on the cycle of the first
write. The rule is general: no sub-bank grants two cycles after its own
previous grant. Grants in pairs (g, g+1, g+4, g+5, ...) reach the peak of one
word every two cycles.

An entry keeps its slots after its grant and receives their results from the
resolve step, so the window itself holds every completion until it leaves.
The scheduler therefore needs no reservation, and no completion can be
dropped after bank conflicts. The cost is a longer entry life, from its
allocation in cycle c to the cycle after its last completion has left, at
least c+L+6. The window depth is set from that life (section 13.5).

4.4 Read-modify-write and forwarding
------------------------------------

No 64-bit mask is stored. MOD forms the mask as the OR of the decoded bits of
the entry's filled slots and ORs it into the old word. MOD takes the WR
stage's new word instead of the SRAM output when the two
stages hold the same address. This is the only case in which a read misses
an earlier write, since a grant two cycles after another is never made and a
grant three or more cycles later reads after the write has landed.

The resolve step in each sub-bank's WR stage gives every slot its result from
the old word and from the slots ahead of it in the entry. A test-and-set wins
when its bit was 0 in the old word and no older slot of the entry names the
same bit. A set never wins.

4.5 Completions
---------------

For each port, ``slice_resp`` takes the oldest entry (by allocation) that holds
a resolved slot of that port not yet sent, and sends its lowest such slot to
the slice output register. At most one completion per port per cycle leaves a
slice. An entry is freed one cycle after its last completion has left. One age
matrix (entry by entry) orders both the scheduler's pick and this select.

4.6 Clear
---------

When ``ctl_clear`` rises, the slice raises ``ctl_clear_busy``, stops taking
requests from its lane FIFOs and lets its open entries close and complete.
Once the window and all four sub-banks have drained, it writes zero to the
256 addresses of every sub-bank, the four in parallel. It then raises
``ctl_clear_done`` and holds it, taking no request, until ``ctl_clear`` falls.
Requests sent to the slice meanwhile wait in its lane FIFOs. If ``ctl_clear``
falls during the sweep, the slice stops after the current word and drops
``ctl_clear_busy``. With no request in flight, ``CLEAR_BUSY`` at the top
returns to 0 at most 300 ``core_clk`` cycles after the write's acceptance.

A test of the slice alone applies its inputs as the top does. ``ctl_clear``
rises again at least one cycle after ``ctl_clear_done`` falls, and at least 8
cycles after a fall that stopped a sweep. Requests arrive from the second
edge after ``core_rst_n`` is sampled high.

5. Top
======

5.1 Units
---------

The top units are listed below with their first cell estimates. A figure
covers every instance of its unit.

.. table:: Top units

   ======================  ===============================================================  ======
   Unit                    Function                                                         Cells
   ======================  ===============================================================  ======
   ``amo_ingress`` (x2)    input register, segment check, hash, ROB allocation,              1,400
                           two-entry skid buffer
   ``amo_dispatch``        per-slice, per-lane channel registers and credit counters         1,200
   ``amo_rob`` (x2)        128 slots, tag and op in ``amo_rob_sram``, done, won and error    5,000
                           in flip-flops with five writers, in-order release
   ``amo_cfg``             AXI4-Lite slave, segment base, window length, clear, counters     2,500
   reset, scan, gates      reset pipeline, top scan chains, clock gates, hold buffers        1,500
   total                                                                                    11,600
   ======================  ===============================================================  ======

The requirements plan 18,000 cells for the top's own logic. The area budget in
section 13.3 keeps that figure, which leaves room above these estimates.

5.2 Ingress and dispatch
------------------------

``reqP_ready`` comes from a register and never depends on ``reqP_valid``. The
port holds it at 0 while its ROB is full, while the slice of its next request
has no credit, while a clear holds the ports and during a reset and its
hold-off. The two-entry skid buffer takes the requests that are accepted
while ``reqP_ready`` falls.

Each request is checked against the ``SEG_BASE`` in force on the edge that
accepted it. The input register captures a copy of the base together with
the request, and the subtraction uses that copy in the next cycle, or later
when the request waits in the skid buffer. A base write or a configuration
reset therefore never changes the offset of an accepted request.

An out-of-range request completes its own ROB slot with ``error`` set and is
not dispatched. ``amo_dispatch`` holds one channel register and one credit
counter per slice and lane. A counter starts at 6, the depth of a lane FIFO,
and is decremented per request sent and incremented per credit returned.

5.3 Reorder buffers
-------------------

Each ROB holds 128 slots. The tag and op are written into ``amo_rob_sram``
once a cycle at allocation and read once a cycle at release, which matches the
1R1W macro. Done, won and error sit in flip-flops, because up to four slices
and the ingress complete slots of one buffer in the same cycle. A slot is
allocated only when it is free, so a read and a write never meet on one
address. Release is in slot order, one response per cycle, and
``rspP_valid`` with its payload is held until the response is taken. A
completed response is presented from the edge after the previous response of
its port was delivered.

5.4 Configuration and clear
---------------------------

``amo_cfg`` runs on ``cfg_clk`` and holds the AXI4-Lite slave, ``SEG_BASE``,
``WINDOW``, the clear and the reading of the counters, which count on
``core_clk``. The clear is a state machine whose states are listed below.

.. table:: Clear state machine

   ===========  ==================  ================================================  =======================================
   State        ``ctl_clear``       Leaves when                                       Next
   ===========  ==================  ================================================  =======================================
   idle         0                   a write of ``CONTROL.CLEAR`` is accepted          request, or start while a slice still
                                                                                      shows ``ctl_clear_done``
   start        0                   every slice shows ``ctl_clear_done`` at 0         request
   request      1                   all four slices report ``ctl_clear_done``         release
   release      0                   all four slices have dropped ``ctl_clear_done``   idle, or start if a clear was
                                                                                      written during release
   ===========  ==================  ================================================  =======================================

The start state keeps a stale done from ending a clear before a slice has
swept. The pipeline model found that case after a configuration reset that
ends while a slice still shows done (Marshland-AMO protocol models,
section 7, case M12).

``STATUS.CLEAR_BUSY`` reads 1 in start, request and release. While it is 1 both
request ports are held. A write of 1 during request has no further effect.

A core reset during request resets the slices, which start the sweep again
from the first word when the reset ends, because ``ctl_clear`` is still 1. A
configuration reset cancels the clear. It returns the state machine to idle
and forgets a clear written during release. The request ports stay held until
every slice reports neither busy nor done, and the bitmap is undefined until a
new clear completes.

6. Pipeline and latency
=======================

The latency with no bank conflict and a window length of 4 is counted below
in cycles after the accepting edge.

.. table:: Latency count

   ========  ============================================================
   Cycle     Step
   ========  ============================================================
   0         accepting edge, input register with a copy of ``SEG_BASE``
   1         subtraction, range check, hash, ROB allocation, dispatch register
   2         wire to the slice, slice input register
   3         window compare, allocation (c = 3)
   4 to 7    entry open for merges (c+1 to c+L)
   8         scheduler grant (g = 8)
   9         RD
   10        MOD
   11        WR and resolve
   12        completion select, slice output register
   13        wire to the top, ROB status write
   14 to 15  ROB SRAM read and output register
   16        ``rspP_valid`` sampled 1
   ========  ============================================================

Each step of the window length below 4 removes one cycle, so the nominal
latency runs from 13 to 16 cycles. The conditions under which the 20-cycle
limit holds at the pins are given in the port and register guide, section
5.4.

7. Clocks and modes
===================

``core_clk`` has a period of 1,250 ps. ``cfg_clk`` has a period of 2,500 ps.
It is divided by two from the source of ``core_clk`` in the NIC's clock
controller and reaches the block with its rising edges on rising edges of
``core_clk``. The two are timed as one synchronous pair, so no synchronizer
lies between them. Every path between the clocks is timed over 1,250 ps, the
closest spacing of a launching and a capturing edge, without exceptions. In
scan shift both clock ports carry a 10,000 ps scan clock.

The two modes are listed below.

.. table:: Modes

   =========  ===================  ==============  =============  ==============================
   Mode       Clocks               ``test_mode``   ``scan_en``    Clock gates and SRAMs
   =========  ===================  ==============  =============  ==============================
   ``func``   800 MHz and 400 MHz  0               0              gates on their enables
   ``shift``  100 MHz on both      1               1              every gate open through its
                                                                  test enable, SRAMs idle
   =========  ===================  ==============  =============  ==============================

No scan chain mixes the two clocks. The SRAM wrappers hold chip enable and write enable low while
``test_mode`` is 1, so shift never writes the bitmap. The bitmap is undefined
after power-on and after scan shift, and software clears it before use.

8. Resets
=========

8.1 One domain alone
--------------------

Both resets are synchronous and active low. The core reset reaches the top's
core logic through a reset stage and each slice through a second registered
stage. A reset of one domain alone has the effects listed below.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 12 30 26 32

   * - Reset
     - Clears
     - Keeps
     - Ports during the reset and its hold-off
   * - ``core_rst_n``
     - ingress, skid buffers, dispatch registers and credits, ROBs, lane
       FIFOs, windows, schedulers, sub-bank pipelines,
       clear sweeps, counters, requests in flight (no response)
     - ``SEG_BASE``, ``WINDOW``, the clear state machine, the bitmap
     - ``reqP_ready`` and ``rspP_valid`` held 0, ``axil_awready``,
       ``axil_wready`` and ``axil_arready`` held 0
   * - ``cfg_rst_n``
     - AXI4-Lite slave and its transfers, ``SEG_BASE`` and ``WINDOW`` to
       their defaults, the clear state machine (a running clear is cancelled)
     - requests in flight with their captured base, counters, the bitmap
       unless a clear was running
     - ``reqP_ready`` held 0, every AXI4-Lite ready and valid held 0,
       responses continue

A core reset alone holds only the AXI4-Lite ready outputs at 0. A write or
read response that is already valid stays valid with its payload until it is
taken. The hold-off lasts until the last reset stage has released, at most 8
``core_clk`` cycles, and longer only while a clear holds the ports.

The root clock gate of a slice must be open during reset, because registers
with a synchronous reset need clock edges. The slice's reset stage is
therefore one of the terms of the gate's enable.

8.2 Minimum lengths
-------------------

``core_rst_n`` must be held low for at least 8 rising edges of ``core_clk``,
and ``cfg_rst_n`` for at least 4 rising edges of ``cfg_clk``. At power-on both
are asserted together. Each minimum is the sum of the allowances below.

.. table:: Core reset length, in ``core_clk`` edges

   ================  ==================================================================
   Edges             Allowance
   ================  ==================================================================
   2                 two register stages that carry the reset to every slice
   2                 slice pipeline, one edge for the root and leaf gates to open on
                     the reset stage and one for a completion or credit already in
                     the slice output register to reach the top while it is in reset
   4                 open handshakes of both clocks, since a transfer between the
                     clocks is held for one ``cfg_clk`` period and the receiving side
                     can need a second one to sample it while in reset
   8                 total
   ================  ==================================================================

.. table:: Configuration reset length, in ``cfg_clk`` edges

   ================  ==================================================================
   Edges             Allowance
   ================  ==================================================================
   1                 ``amo_cfg`` takes the reset
   1                 the port hold and the cancel of a clear pass the two register
                     stages on ``core_clk`` (two ``core_clk`` edges)
   2                 open handshakes between the clocks, as for the core reset
   4                 total
   ================  ==================================================================

The configuration reset also holds ``ctl_clear`` at 0 for at least 8
``core_clk`` cycles, so every slice sees a cancelled clear fall before a new
one can rise.

9. Clock tree and gating
========================

``core_clk`` enters at the west edge at the height of the horizontal channel.
At the top its trunk runs on M6 and M7 at double spacing to a point between
the four slice clock pins and then branches equally to them. ``cfg_clk``
enters at the south edge and its trunk keeps to the same layers. Each slice
has one root clock gate behind its clock pin.

The slice's input registers (request lanes, ``ctl_``, reset stage), its output
registers and the root gate's enable logic are not behind the root gate's
enable. They form about 120 flip-flops. The enable is the OR of their valid
bits, a busy lane FIFO, window entry or sub-bank, a clear
pending or running, and the reset stage. A request that reaches an idle slice
is captured by its input register, and that register opens the gate for the
next edge. In idle the root gate is closed, and the slice clocks only these
registers and its tree down to the root gate.

Below the root gate the entry, slot, sub-bank, configuration and counter
registers sit behind their own gates, and at the top the ROB groups,
configuration and counters do the same. Every register in the block is at
the same gating depth. A group with no enable of its own, the ungated side of
each slice included, sits behind an always-enabled gate at that depth, so
like is balanced against like.

The trunk is every clock net from a clock pin down to the clock inputs of the
last gating level. Leaf nets, which drive register clock pins, are not trunk
and route freely. In each slice the trunk runs on M5 and M6 at double
spacing, held there by a non-default rule and layer assignment.

The slice trunk is a spine with ribs, designed from the gate placement after
global placement and fixed before the rest of the slice is legalized. Its
parts are listed below.

.. table:: Slice trunk

   ====================  ==========================================================================
   Part                  Design
   ====================  ==========================================================================
   clock pin             M6, over the first two M6 tracks of the south edge, 0.768 um long
   port buffer           one BUFx12 beside the pin, driving the root and edge root gates
   root gate             on the spine row between the two middle ribs, driving one BUFx12
   spine                 M6, one row at the median height of the leaf gates, from the first
                         to the last rib
   ribs                  M5, in every second gap between M5 strap pairs (10.8 um apart), each
                         driven by a buffer on the spine row where it meets the spine, and
                         split there into a north and a south net where a half runs over
                         20 um, with the buffer of each half two rows north or south of the
                         spine row: BUFx12 for up to 10 gates, BUFx16f for up to 18, BUFx24
                         above
   leaf gates            at the centre of their registers, moved onto the nearest rib (the next
                         one where no row within 20 rows is free), the M2 bar of the clock pin
                         centred on the rib's M5 track, at least two rows apart along a rib and
                         at least four rows from the spine row
   gate clones           a gate with more than 24 registers is cloned by location into gates of
                         at most 24 on the same enable, and a gate with more than 16 is an ICGx2
   edge gates            the always-enabled edge root and leaf gates stay beside the pins
   ====================  ==========================================================================

Each leaf gate then drives its registers directly, so every branch below
the trunk has one cell level and its latency depends mostly on the gate's
load. The tree builder is given only the leaf nets. A branch more than 25 ps
ahead of the latest gets buffers after its gate, 20 ps a stage, and those are
leaf cells. The arrivals are read with the slow and fast libraries loaded,
so the balance is made at SS. The edge branch, which skips the spine and
ribs, takes most of these buffers behind its one gate.

The trunk carries no delay buffer, so its pins are the port, two pins of
each buffer and one clock pin of each gate, about 240 in all. The share on
M5 and M6 is 1 - p c / L for p pins at a cost c each, and at about 240 pins
on a trunk of about 720 um, 95% allows 0.15 um a pin. The trunk is
therefore routed before the other nets, alone on the die. Each rib keeps
the M5 track over its gates' via stacks, with the tracks beside it blocked
along the gates, and M3 is blocked across each gate's clock pin bar (except
the band where the stack lands) and in the short gaps between the gates of
a column, where the router would join neighbours below the rib. The routed
trunk is then held as fixed wiring, widened on M5 and M6 by the spacing so
that the other nets keep double spacing from it, while they are routed.
The cost a pin is then about 0.13 um, mostly at the rib drivers.

A row shares one supply rail with each of its neighbours. The drivers of a
split rib therefore stand two rows from the spine row on either side, so
that the spine row and the two rows of half drivers draw their current from
three separate pairs of rails. Side by side on the spine row, the two
drivers of each rib loaded one pair of rails between two M5 strap pairs,
which gave the slice its worst static drop.

The top's trunk is built by the tree builder and has about 150 pins on about
1,310 um. Its horizontal runs on M6 drop to M4 under each column of the M7
supply straps' via stacks, which costs it about 0.45 um a pin when it is
routed with the rest. It is therefore routed alone too, on the guides of the
full global route lifted to M6 and M7, and held in the same way while the
other nets are routed.

The targets are listed below.

.. table:: Clock tree targets

   =======================  =================
   Item                     Target
   =======================  =================
   insertion, ``core_clk``  600 ps
   insertion, ``cfg_clk``   700 ps
   skew within a slice      80 ps
   skew across the block    100 ps
   =======================  =================

At the top the slice clock pins, which lie on M6, are not left to the tree builder, which
balanced them against the top's registers with chains of delay buffers along
the channel. A buffer beside the ``core_clk`` port drives the top's own tree
and a buffer at the centre of the four slice clock pins. That buffer drives
one buffer in the channel beside each slice pin, so that the slices see equal
paths and only four short nets touch their pins. The slices' registers then
arrive at their pin's time plus the latency inside the slice, which the slice
view gives as its clock tree path range. The top's registers are brought to
the middle of that range by a chain of buffers at the root of the top's tree.
The stages of a chain stand side by side in one row in stage order, so that
each output pin lies next to the following input, since the nets between
them are trunk and reach the trunk layers only through their pins' stacks.

Each root chain takes the difference between that middle, the target, and its
registers' mean arrival as whole BUFx12 stages, rounded. Its last two stages
are then sized, the last one first, each to the buffer (BUFx4f to BUFx24, LVT
or RVT) that brings the mean arrival measured on the placed tree nearest to
the target. The residual, the target less the achieved mean, is then a small
fraction of a stage, and a change in the slice view moves the top's registers
by about as much as it moves the target, even where the stage count changes.
In a trial of the clock tree stage on the release 1.3 placement, ``core_clk``
reached 409.28 ps for a target of 409.23 ps with three stages ending in
BUFx16f and BUFx6f, where whole stages alone gave 419.9 ps. ``cfg_clk``
reached 409.18 ps with ten BUFx12. With the target moved by -0.5, +0.06,
-0.06 and +12 ps, no residual exceeded 0.8 ps, and the step of -0.5 ps took
``core_clk`` to two stages at 408.32 ps. In run R8 the residuals were
+0.06 ps on ``core_clk`` (two stages ending in BUFx10 and BUFx6f) and
+0.17 ps on ``cfg_clk`` (ten stages ending in two BUFx8), all LVT.

``core_clk`` and ``cfg_clk`` are balanced to one common insertion delay, so the
paths between them carry no more skew than the block limit. The common delay
must meet the 600 ps of ``core_clk``, which leaves the ``cfg_clk`` limit with
100 ps to spare. One gate level costs 55 to 95 ps, which is why mixed gating
depths could not meet the 80 ps within a slice.

10. Floorplan
=============

The four slices stand in a 2 by 2 array east of a strip of top logic. The
regions are listed below.

.. table:: Floorplan regions

   ==========================  ============================================================
   Region                      Contents
   ==========================  ============================================================
   west strip, north half      port 0 ingress, ROB 0 and its SRAM
   west strip, south half      port 1 ingress, ROB 1 and its SRAM
   west strip, south end       ``amo_cfg``, beside the AXI4-Lite pins
   horizontal channel          buses to the east slices and their channel registers
   vertical channel            separates the west and east slices
   north slices                placed R0
   south slices                placed MX
   ==========================  ============================================================

Each channel is at most 12 um wide. The orientations put the interface, clock
and reset pins of every slice on the side that faces the horizontal channel.
In each slice the four SRAMs stand along its outer edge, each RMW pipeline
beside the pin edge of its SRAM, and the window and scheduler near the
interface. The west mouth of the horizontal channel carries about 340
signals, 45% of its tracks, and its congestion is checked at global route.

Request and response pins are on the west edge, facing the packet pipeline,
and the AXI4-Lite pins are on the south edge. The scan pins of the west
slices are on the south edge at the mouth of the vertical channel, those
of the east slices on the east edge, centred on the horizontal channel,
and the static test inputs and the top's own chains on the south edge
under the strip, beside ``amo_cfg``. From the south edge a scan input ran
about 260 um along both channels to an east slice, where the slice view's
setup at its scan pins left about 200 ps for the wire, and from the east
edge it runs about 40 um. The south slices stand on the core's edge, so no
row lies between the vertical channel's mouth and the strip, and a net
along that edge cannot be buffered. Utilization is counted on
the routed database as standard cells and macros over the core area.

The slice outline follows its synthesized area. At 24 entries the slice
synthesizes to 8,688 um^2 with its SRAMs (run R9), of which the standard
cells take two thirds. Routing adds to the standard cells (hold buffers,
repair, the tree and the scan flip-flops). Sized for cells and macros near
50% once routed, the slice die is
143.64 by 143.64 um (20,632 um^2), 532 rows high, with its core three rows
(0.81 um) inside, 142.02 by 142.02 um or 20,170 um^2. Placement is held to
42 to 48% of the core by the floorplan check, since routing then adds about
four points. The routed slice of run R11 came to 49.6%.

The block outline follows from the slice. The west strip is 25.3 um wide, and
the slice columns stand on a 0.432 um grid with the vertical channel as wide
as 12 um allows, which gives 11.88 um. The horizontal channel takes the rows
left between two slices and 12 um, also 11.88 um. With the 1.08 um margin the
die is 326.59 by 301.32 um, 98,409 um^2, and its aspect is 1.08 within the
allowed 1.0 to 1.3.

Both outlines are fixed. The sign-off limits hold them as die-area goals:
at most 20,700 um^2 for the slice and 98,700 um^2 for the block.

11. Power grid and routing
==========================

Slices route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only. The grid layers are listed below.

.. table:: Power grid

   =======  =============================================================================
   Level    Grid
   =======  =============================================================================
   slice    M1 and M2 rails, M5 and M6 straps, supply pins on M6
   top      M7, M8 and M9 straps, slice supply pins joined from M7
   =======  =============================================================================

The top joins every rail to each M7 strap by a via stack, and under a strap
pair these stacks leave no M6 track free for a wire at double spacing, since
their 54 nm M6 pads take the wide-metal spacing of 72 nm. The four rows at
the middle of the horizontal channel therefore hold no rail and no cell,
which gives the top's clock trunk an M6 lane from the west edge to the slice
clock pins. The lane covers a whole row of global routing cells (0.57 um)
and part of the rows on either side, so that the router finds it from
either neighbouring row.

In each slice one M6 track in four is reserved for the NIC's own routing, as a
band of 8 tracks in every 32. At the 64 nm M6 pitch a band is 0.512 um wide in
every 2.048 um. The bands are held by routing blockages in the slice and by the
slice abstract at the top. The M6 straps and supply pins of the slice lie
between the bands.

The block is fed at bump sites on a 50 um pitch for each rail on M9, and
sign-off is given each bump as its pad area on the M9 straps. The 3% static
IR-drop budget of each rail is split into 0.5% within a slice and 2.5% at the
top, because the two drops add. The macro currents are taken as 3 mW for each
fakeram_256x64 and 2 mW for each fakeregfile_128x64.

12. Manufacturability rules
===========================

The rules below are set up by script on the installed kit and are measured by
a rule report on each routed database.

.. table:: Manufacturability rules

   ====================  ======================================================  ==============================
   Rule                  Implementation                                          Measure
   ====================  ======================================================  ==============================
   clock trunk layers    M5 and M6 in slices, M6 and M7 at the top, double       at least 95% of trunk length
                         spacing, non-default rule and layer assignment          on the assigned layers
   placement padding     one site on each side of every flip-flop and every      every listed cell padded
                         cell with five or more signal pins, set by a query
                         on the libraries before each legalization
   reserved tracks       one M6 track in four over each slice                    no signal wire on them
   ====================  ======================================================  ==============================

13. Budgets
===========

13.1 Slice ports
----------------

Every slice port path is a register and at most a buffer on the slice side.
With 40% of the period (500 ps) outside on each side, the slice keeps
1,250 - 500 - 40 = 710 ps for that path, several times what a clock-to-output
delay, or a buffer and a setup time, takes. The top in turn gets 500 ps from
its launching register to a slice input pin, and from a slice output pin to
its capturing register, for the channel wire. The budgets split the check
between the levels, and the flat timing across the hierarchy times the whole
path.

13.2 Top ports
--------------

The inside budgets of the top ports follow from the limits, less the 40 ps
setup uncertainty.

.. table:: Top port budgets

   ===============  ===========  ===========  ============  ==========================
   Interface        Period       Outside      Inside        Path inside
   ===============  ===========  ===========  ============  ==========================
   requests in      1,250 ps     550 ps       660 ps        pin to ingress register
   ``reqP_ready``   1,250 ps     500 ps       710 ps        register to pin
   responses out    1,250 ps     500 ps       710 ps        ROB output register to pin
   ``rspP_ready``   1,250 ps     550 ps       660 ps        pin to ROB release logic
   AXI4-Lite        2,500 ps     1,300 ps     1,160 ps      pin to ``amo_cfg``, both ways
   ===============  ===========  ===========  ============  ==========================

The ingress and ROB registers stand in the west strip beside their pins, and
``amo_cfg`` beside the AXI4-Lite pins, so each inside path is short.

13.3 Cells and area
-------------------

The requirements estimate 4 x 24,000 + 18,000 = 114,000 placed cells. With
the 24-entry window a slice synthesizes to 48,466 cells, twice its estimate,
so the block is larger than that estimate. The requirements accept a window
depth of 8 to 24 at the same rate, and the depth follows from the latency
bound (section 13.5). The slice core is 142.02 by 142.02 um, or
20,170 um^2. Its four fakeram_256x64 macros measure 16.72 by 42.0 um each,
2,809 um^2 together, which is 13.9% of the core. At 52% routed the standard
cells may take 7,679 um^2. The measured cell counts and areas are recorded
in the run table in runs/.

The two fakeregfile_128x64 macros measure 8.36 by 33.6 um and fit the west
strip, which is 25.3 um wide. The block's 301.32 um height holds two slices
and the horizontal channel (299.16 um) with the block's edge margin.

13.4 Sub-bank load
------------------

Two requests per cycle spread over 16 sub-banks give at most 0.125 words a
cycle per sub-bank, less where requests merge. A sub-bank completes one word
every two cycles, so it is busy at most a quarter of the time. Each slice
receives a mean 0.5 requests a cycle against two lanes, and returns a mean 0.5
completions a cycle against one per port.

13.5 Latency and window occupancy
---------------------------------

The 20-cycle limit holds under the conditions of the port and register
guide, section 5.4. The argument counts cycles as in section 6, from the
edge that accepted each request. A request reaches the window in cycle t
and joins an entry allocated in cycle c, with c <= t <= c+L. Its sub-bank
resolves it in cycle R, its completion leaves the slice in cycle S, and the
response is first valid 4 cycles after S.

The argument assumes that no lane head has waited up to some cycle and
shows that none waits in that cycle either. While no head waits, the
following holds:

- Every request reaches the window 3 cycles after its acceptance, each lane
  brings at most one request a cycle, and two requests to different words of
  one sub-bank arrive at least 5 cycles apart.
- A closed entry is granted in the cycle it closes or one cycle later,
  because no three entries of one sub-bank close within three cycles. The
  delay falls only on an entry of L = 1 or 2 that closes two cycles after
  the previous entry of its word was granted (section 4.3), and with one
  window length in force only at L = 1. R is at most c+L+4, one more for a
  delayed entry, and R-t lies between 4 and 8 cycles.
- Each port sends one completion a cycle while it holds one, oldest entry
  first (section 4.5).

**Latency.** Take a request of port p in an entry allocated in cycle c, and
let cycle u be the last cycle before S in which port p sent nothing. Every
completion sent in cycles u+1 to S was resolved at u or later, so its request
arrived at u-8 or later. Every one of them also arrived by c+4: those sent
after R belong to the same entry or an older one, whose requests arrived by
c+4, and those sent earlier were resolved by R-1, so they arrived by
R-5 <= c+3. At most c-u+13 requests of port p arrive in that span, so
S-u <= c-u+13 and S <= c+13 <= 16. The response is valid by cycle 20. Release
in acceptance order adds nothing, because an older request of the port is
valid at least one cycle earlier and is taken at once. This part holds for
any mix of window lengths.

**Occupancy.** The window takes every allocation of a cycle T as long as the
entries allocated by T and not yet free are at most 24. They are of two
kinds:

- (a) entries not yet resolved, all allocated in cycles T-8 to T;
- (b) resolved entries that still hold a completion at T, and at most one
  entry per port whose last completion left in cycle T-1.

Let port p hold k pending completions at T, and let u be the last cycle
before T in which it sent nothing. Every completion sent in cycles u+1 to
T-1, and every one pending at T, was resolved at u or later and by T-1, so
its request arrived in cycles u-8 to T-5. Those requests take k+(T-1-u) of
the T-u+4 cycles of that span on lane p, which leaves at most 5-k. An entry
of kind (a) allocated in cycles T-8 to T-5 was opened by a request that
resolves at T or later, so it takes one of the spare cycles of its lane, and
lane p opens at most the smaller of 4 and 5-k of them. The two lanes open at
most 10 entries in cycles T-4 to T, and kind (b) holds at most k entries
for each port and 2 more. Since k plus the smaller of 4 and 5-k is at most
5, at most 10 + 2 + 2 x 5 = 22 entries are in use, for any load under the
guide's conditions and any mix of window lengths. A head therefore never
waits for an entry, and lane 1 never waits for a slot (section 4.2). The
window depth of 24 leaves 2 entries spare.

``make window-search`` measured at most 22 entries in use and at most 20
cycles over 400 seeds of 40 random one-slice loads, half of them with a
window-length change in mid-load (run record Window depth and lane waits,
section 3), so both bounds are reached.

13.6 Clock gating
-----------------

The window holds about 280 flip-flops per entry (bank, address, age, state and
eight slots of port, ROB slot, bit, op and result), 6,720 at a depth of 24.
The roughly 120 flip-flops on the ungated side are then under 2% of its
flip-flops, well inside the 10% that the 90% target allows. The measured share is recorded in the run table in runs/.

14. Verification
================

A reference model gives the expected response of each request in acceptance
order and accepts any interleaving of the two ports that keeps the ordering
rules of the port and register guide, section 5.2. The self-checking top
testbench checks the block against it. Every run starts with a clear. The
sustained workload drives both ports in every cycle with random vertices
inside the segment, takes every response, and prints
``FIGURE requests_per_cycle``. An idle run with clocks on and no traffic gives
the activity for idle power. Two Murphi models check the window, the
read-modify-write forwarding and the reorder release (``make model``).

Each level has its own sign-off configuration. The slice is tested where it
stands, by the top testbench. The project's own scripts measure utilization,
skew, insertion delay, the SLVT share, clock-gated flip-flops, idle over
full-load power, the rule report, scan shift through every chain, flat timing
across the hierarchy and the four-state reset simulation. Their figures are
recorded in the run table in runs/.

Skew and insertion delay within a slice come from the routed slice alone.
Across the block they come from the flat run, which links both levels'
netlists, reads each slice's SPEF at its instance and times every flip-flop
of the top and the four slices from its clock port. Nets that cross a slice
edge are only partly annotated in that run, since each level's SPEF holds its
own side of them, so their wire delays there are estimates.
