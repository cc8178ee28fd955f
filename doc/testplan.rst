=================================
Marshland-AMO top-level test plan
=================================

1. Testbench
============

The testbench ``amo_tb`` instantiates ``amo_top`` once as ``dut`` and drives
it only through its ports. It is written from the Marshland-AMO port and
register guide and checks every response and register read against a
reference model, the package ``amo_model_pkg``. Verilator builds it with
``--binary --timing``. A plusarg ``+test=NAME`` selects one of twelve runs,
``+seed=N`` seeds ``$urandom`` and ``+period_ns=N`` sets the ``core_clk``
period.

``cfg_clk`` toggles on every rising edge of ``core_clk``, so it runs at twice
the period and each of its rising edges is a rising edge of ``core_clk``.
Every run starts with both resets asserted together for 16 ``core_clk``
cycles, then a bitmap clear (``CONTROL.CLEAR``, then ``STATUS`` is polled
until ``CLEAR_BUSY`` is 0).

The bench drives inputs on the falling edge of ``core_clk`` and samples every
port a quarter period later. These samples are exactly the values that the
next rising edge sees, so each handshake is known to the cycle without
reference to simulator ordering. The files are listed below.

.. table:: Testbench files

   =====================  ==========================================================
   File                   Content
   =====================  ==========================================================
   ``tb/amo_model.sv``    reference model: expected responses, ordering rules,
                          register contents, counters
   ``tb/amo_tb.sv``       clocks, drivers, port monitors, AXI4-Lite master, runs
   =====================  ==========================================================

A run passes when its last line is ``BENCH PASS``. Every failed check prints
``BENCH FAIL`` with the cycle and the signals involved, and the run goes on
until 100 checks have failed. A watchdog stops any run after 40,000
``core_clk`` cycles.

2. Reference model
==================

2.1 Responses
-------------

The model keeps one queue per port of the requests in acceptance order. Each
entry holds the tag, the op and the error outcome computed from the
``SEG_BASE`` in force on the accepting edge. Every delivered response must
match the head of its port's queue in tag, op and error. A set, and every
response with ``error`` = 1, must have ``won`` = 0. A response on a port with
no request outstanding is an error.

While a ``SEG_BASE`` write is between its acceptance and the rise of
``axil_bvalid``, a request may use either base, so both outcomes are
accepted and the bits that it could address are treated as undetermined.

2.2 Winners
-----------

Cross-port order is free at the pins, so the model does not predict which
test-and-set wins. It checks the rules of the port and register guide,
section 5.2, for every bit since the last clear:

- a request that follows an earlier request of its own port to that bit
  never wins (rule 1)
- a request accepted after a response for an in-range request to that bit
  was delivered never wins (rule 2)
- at most one request wins
- once every response is delivered, a bit whose requests were all
  test-and-set has exactly one winner

A request accepted in the same cycle as a delivery counts as accepted before
it. The last rule is checked at every clear and at every point where a run
lets all traffic drain, which covers every table row of section 5.2.

2.3 Clears and resets
---------------------

A clear starts a new epoch of bit state. Requests still outstanding when the
clear write is accepted, and requests accepted within 8 ``core_clk`` cycles
after it, may fall on either side of the clear. Their responses are checked
for tag, op and error only, and their bits drop out of the one-winner rule
of the new epoch.

A core reset drops every outstanding request and sets the model's counters
to 0. The bits of the dropped requests become undetermined: a later request
may or may not win, and at most one does. A configuration reset returns
``SEG_BASE`` and ``WINDOW`` to their defaults. If it meets a running clear,
the bitmap is undetermined until the next clear completes.

2.4 Registers
-------------

Reads of ``ID``, ``CONTROL``, ``SEG_BASE``, ``WINDOW`` and unmapped addresses
are exact. A ``STATUS`` read whose address handshake lies 2 to 64
``core_clk`` cycles after a clear is accepted, or after a core reset that
meets a running clear, must read busy. A busy
read also proves that the request ports were held: a request accepted more
than 8 cycles after the clear write, and no later than the address handshake
of a read that still returns busy, is an error.

The model records its counts at every ``core_clk`` edge. A read of
``REQ0_COUNT``, ``REQ1_COUNT``, ``WON_COUNT`` or ``ERROR_COUNT`` must lie
within the counts seen from 2 cycles before its address handshake to its
data handshake, which makes it exact once traffic has stopped. With every
response delivered, ``WORD_COUNT`` plus ``MERGE_COUNT`` must equal the
in-range requests since the counters were last set to 0, when no request was
in flight at that time.

3. Checks at the ports
======================

The monitors apply the checks below in every run.

.. table:: Port checks

   =============  ==================================================================
   Guide section  Check
   =============  ==================================================================
   3.2            ``rspP_valid`` and its payload hold until the response is taken
   3.3            ``axil_bvalid``, ``axil_rvalid`` and their payload hold until
                  taken, through a core reset too (section 7.1)
   3.3            no B or R response without an accepted write or read
   7.1            ``reqP_ready`` and ``rspP_valid`` are 0 from the second edge of a
                  core reset
   7.1            ``axil_awready``, ``axil_wready`` and ``axil_arready`` are 0 from
                  the second ``cfg_clk`` edge after a core reset starts
   7.1            every AXI4-Lite ready and valid is 0 from the second edge of a
                  configuration reset
   7.1            ``reqP_ready`` is 0 from 2 ``core_clk`` cycles after the first
                  edge of a configuration reset
   5.4            responses arrive within 20 cycles in the runs that time them
   =============  ==================================================================

The first edge of each reset is excluded because the ready and valid outputs
come from registers and cannot fall before that edge has been sampled. A
transfer taken on that edge is treated as accepted before the reset.

The hold-off lasts at most 8 ``core_clk`` cycles. A request presented in the
first cycle after a reset ends must therefore be accepted by the ninth
``core_clk`` edge after the last edge that sampled the reset low. An
AXI4-Lite transfer gets one cycle more, since it is taken only on ``cfg_clk``
edges.

4. Runs
=======

The runs, their plusargs and their length on the RTL are listed below. The
bench configuration adds a seed to most runs (``+seed=N``, default 1), and
``+period_ns`` follows last.

.. table:: Runs

   ======================  ======  ==============  ===================================
   Plusargs                Cycles  Simulated time  Figures printed
   ======================  ======  ==============  ===================================
   ``+test=workload``      5,700   7 us            ``requests_per_cycle``,
                                                   ``workload_start_ns``,
                                                   ``workload_end_ns``
   ``+test=idle``          4,400   5 us            ``idle_start_ns``, ``idle_end_ns``
   ``+test=collisions``    2,600   3 us
   ``+test=axil``          1,600   2 us
   ``+test=clear``         5,300   7 us
   ``+test=range``         2,400   3 us
   ``+test=core_reset``    7,400   9 us
   ``+test=cfg_reset``     5,800   7 us
   ``+test=reset_min``     16,300  20 us
   ``+test=first_access``  4,200   5 us
   ``+test=hot``           19,400  24 us           ``hot_rate_port0``,
                                                   ``hot_rate_port1``,
                                                   ``turns_sliceN_lead_spread``
   ``+test=latency``       25,600  32 us           ``max_latency_cycles``,
                                                   ``one_slice_max_latency_cycles``,
                                                   ``isolated_latency_cycles``
   ======================  ======  ==============  ===================================

Every run also prints ``FIGURE cycles``. The twelve runs take about 100,500
``core_clk`` cycles together, and 11.5 seconds in the Verilator build of the
sign-off's bench check. Two more runs are
not part of sign-off: ``+test=one_slice`` makes the one-slice loads of the
latency run alone, and ``+test=window_search`` serves ``make window-search``
(section 4.14).

4.1 workload
------------

``SEG_BASE`` is set to a random value. Both ports then present a request in
every cycle to random vertices inside the segment, one in eight of them a
set, and both response ports are always ready. After 1,000 cycles the
accepted requests of both ports are counted over 4,000 cycles and printed as
``FIGURE requests_per_cycle``. The run fails below 1.99, the goal for the
sustained rate of 2. The window is also printed in nanoseconds for power analysis. After
the traffic drains, every counter is read. Covers guide 4, 5.1, 5.2 and 5.4.

4.2 idle
--------

After the clear, the clocks run for 4,000 cycles with no traffic and no
register access, and every functional output must keep its value. The
interval is printed for idle power. One request per port then shows that the
block still works. Covers the idle power target and review finding R1.

4.3 collisions
--------------

The run sends directed cases that meet on one word or one bit:

- on one sub-bank of each slice, three cycles of distinct words from both
  ports, then two entries of one word, each with a test-and-set of one bit
  from both ports and the first also with a second bit from port 0 (case
  M2 of the protocol models). The busy sub-bank holds both entries until
  they take the two grants of a pair, so the second needs the word
  forwarded from the first one's write. After a ``COUNT_RESET``, ``WORD_COUNT`` must be exactly 8.
  Port 1's two responses must arrive one cycle apart, and the first of them
  at least the nominal latency after the second entry's request was
  accepted. Test-and-sets of both bits afterwards must not win.
- six test-and-sets to one bit from one port
- three test-and-sets to one bit from each port, with the ports offset by
  -3 to +4 cycles
- a set followed by test-and-sets, on one port and across ports, and a
  test-and-set after the set's response was delivered
- 44 requests to one word from both ports, more than a merge group holds,
  with repeated bits, followed by a check that ``MERGE_COUNT`` is not 0 and
  that ``WORD_COUNT`` plus ``MERGE_COUNT`` is exact
- 12 back-to-back requests to fresh bits of one word in each of the 16
  sub-banks, a quarter of them sets, in three rounds, so that every slot of
  a full merge group carries a request whose outcome is known
- seven full merge groups on each of the 16 sub-banks, each made of four
  bits taken twice by test-and-set, both ports sending to the word for four
  cycles. The seven pairings of the eight requests pair each position with
  every other once, and each bit must have exactly one winner.
- 40 distinct words of one slice to fill its window, then both ports on one
  bit of its first word
- 1,400 requests to four words while ``WINDOW`` is written to lengths 1, 3,
  2 and 4

Covers guide 5.2, 5.3 (merge group and window), the closing rule for a
``WINDOW`` write in section 8, and review finding R5.

4.4 axil
--------

The run reads ``ID`` at its own address and two aliases, reads every default,
writes ``SEG_BASE`` with all 16 strobe patterns and ``WINDOW`` with and
without byte 0, and reads each back. It writes with the address before the
data, the data before the address and both together, holds ``axil_bready``
and ``axil_rready`` low for several cycles, and runs a read and a write
together. Nine unmapped addresses must return SLVERR, and reads of them 0.
Writes to read-only registers must return OKAY and change nothing.
``CONTROL`` without byte 0 must start nothing. After ``COUNT_RESET`` every
counter and ``STALL_COUNT`` read 0. The counters are read exactly after a
known stream with out-of-range requests, and within bounds while traffic
runs. Covers guide 3.3 and 8.

4.5 clear
---------

The run takes 256 fresh bits by test-and-set, waits 200 idle cycles, clears
and takes them again, and each must win. Next, bits 1 to 63 of the word at
address 0 of every sub-bank are set, both ports stream sets to bit 0 of those
words, and a clear is written into the stream. Since the sweep starts at
address 0, a read-modify-write still in flight when a slice starts clearing
would write bits 1 to 63 back, so after the clear each of them must win
again. The run then writes a clear against
traffic on both ports in a span of 8,192 bits. Requests near the clear fall
on either side as section 6 allows. Next a clear is written twice in a row
and once more as soon as it completes, after which ``WORD_COUNT`` must still
be 0 and the bits must be free again. A last clear follows mixed traffic.
Covers guide 6 and review finding R2.

4.6 range
---------

With an unaligned ``SEG_BASE``, the ports interleave in-range vertices with
the first out-of-range offset, the last in-range offset, offsets far above
the segment, vertices below the base, 0 and 0xFFFFFFFF, while the response
ports take responses at random. Every response must carry the right error in
order, and ``ERROR_COUNT`` is read. A base of 0xFFFFF005 tests the
wrap-around of the subtraction. Out-of-range test-and-sets to 64 vertices
are then followed by a base change that brings the same vertices in range,
and each must win, since an out-of-range request changes no bit. Last,
``SEG_BASE`` is written twice while requests flow. Covers guide 4.

4.7 core_reset
--------------

The run covers a core reset in these situations:

- in mid-traffic with both ports presenting through the reset, which must
  accept again within the hold-off, with ``SEG_BASE`` and ``WINDOW`` kept and
  the counters restarted from 0
- with a request on each port in the first cycle after the reset
- while responses are held by random ``rspP_ready``
- at six points of a clear, from its acceptance to near its end, one of them
  with requests in flight: ``STATUS`` must read busy after the reset, the
  clear must complete, and the bits taken before must be free
- with a B and an R response already valid and held: both must stay valid
  through the reset
- with a write and a read presented during the reset and in the first cycle
  after it: neither may be accepted during the reset, and both must be
  accepted within the hold-off
- six times with a request from each port to slice 1 accepted on the edge
  that accepts a ``CONTROL.CLEAR`` write. The request reaches the slice
  after it has stopped its intake, and the reset 20 cycles later drops it.
  Two requests per port to slice 1 follow each round and must complete, so
  a credit that a reset fails to restore stops the port within six rounds.

Covers guide 6, 7.1 and 7.3, and review finding R2.

4.8 cfg_reset
-------------

With ``SEG_BASE`` at 0x40000000 and a window length of 2, both ports run
traffic and a configuration reset is held for 6 ``cfg_clk`` cycles. Requests
accepted before it must complete in range, at least one response must be
delivered during it, and requests accepted after it fall out of range under
the default base of 0. ``SEG_BASE`` and ``WINDOW`` read their defaults and
the counters continue. A second reset is followed in its first cycle by a
request on each port, a write and a read, all accepted within the hold-off.
Next, a configuration reset 100 cycles into a clear cancels it, traffic
flows again, and a new clear must free the bits taken before. Last, a
configuration reset cancels a clear near the end of its sweep, with its
first sampling ``cfg_clk`` edge 250, 252, 254, 256 or 258 cycles after the
write's acceptance. Bits in the last two words of every sub-bank and in one
other word are taken before each trial, and all of them must win again
after the next clear.

Last, case M12 of the protocol models takes the same bits and writes a
clear. A configuration reset of minimum length starts on the last
``cfg_clk`` edge at least 6 cycles before the point at which the previous
clear released the request ports, so it meets the clear after its sweep
while the slices report done. The ports must still be held when it starts.
A clear presented in the first cycle after the reset must be accepted within
the hold-off and hold the ports for at least 256 cycles, the length of a
sweep, and every bit must win again after it. Covers guide 4, 6, 7.1 and 7.3, and review finding R5.

4.9 reset_min
-------------

Every reset in this run has exactly its minimum length, 8 ``core_clk`` edges
or 4 ``cfg_clk`` edges. Six trials run random traffic with gaps and random
register reads and ``WINDOW`` writes, then apply a core reset, a
configuration reset or both at a random cycle, and check the counters and a
burst of traffic after it. The other trials start a reset in each cycle of a
``CONTROL.CLEAR`` write (from its first presentation to 8 cycles past its B)
and of a ``REQ0_COUNT`` read, for each kind of reset. A core reset must let
the transfer complete. After a configuration reset a new clear is written.
In every case the clear must complete and free the bits taken before it.
Covers the requirement on reset lengths, guide 2, 7.1, 7.2 and 7.3.

4.10 first_access
-----------------

The run sends the first request to each of the four slices, with 50 idle
cycles before each, after the initial clear and again after a core reset.
Each response must arrive within 20 cycles. For each slice, a core reset is
also followed by a request to that slice in the first cycle after it. Then a
response is held on each port by ``rspP_ready`` = 0 for 400 cycles while the
block goes idle, and taken. Last, the run idles for 2,000 cycles, clears, and
checks that the bits taken before are free. Slices are chosen by the hash of
guide 4. Covers review finding R1.

4.11 hot
--------

The run opens with case M4 of the protocol models on one sub-bank of each
slice, at a window length of 4. Three cycles of distinct words from both
ports keep the sub-bank busy. One port then sends two test-and-sets of one
bit 7 cycles apart, which open two entries of one word, and the other port a
younger word between them. The first entry must still wait when the second
has closed, so its response must arrive at least the nominal latency after
the second request was accepted. The three responses must arrive in the age
order of their entries, ``WORD_COUNT`` must be 9 for the 9 requests, and
only the first test-and-set may win.

Case S1 of the second design review follows on each of the 16 sub-banks.
The ports first send 14 distinct words of the sub-bank in 7 cycles, which
fills the window. Both ports then send each of twelve further words for
four cycles, which gives twelve full merge groups whose completions pile up
behind the sub-bank. Even words carry
eight fresh bits with both ops and odd words four bits taken twice by
test-and-set. Every response must arrive, in order and with its outcome,
and neither port may stop.

After a clear, for each slice, each sub-bank and 0 to 9 entries held open
by port 1 with words of the next sub-bank, both ports fill a merge group of
fresh bits with both ops, which lands in the next free entry. Every entry
of every slice so carries a full group for every sub-bank. Alternate
sub-banks use complemented bit positions, so that every position bit of
every slot is seen at 0 and at 1. After each of these two phases, every bit
that it set is asked again by a test-and-set from the other port, and none
of them may win, which shows a bit written to the wrong place.

In eight cases one port then sends 24 distinct words to one slice to fill
its window and then a test-and-set to one bit, in the same slice or the
next, while the other port sends two test-and-sets to that bit a few
cycles later. Exactly one wins, from either port. Next, each port repeats
60 times three requests to distinct words of one sub-bank followed by five
requests to one word of another sub-bank of the same slice. The backlog
keeps the window full, and the bursts merge into whichever entries free
up, so every entry fills its slots from both lanes. Both ports then send to
64 words of one slice and sub-bank for 1,800 cycles. Their accept rates
over the last 1,500 cycles are printed, and neither may be 0 or below a
third of the other. Next, in each slice, both ports send 300 requests to
one sub-bank, port 0 cycling through addresses 0 to 127 and port 1 through
128 to 255, so that no word returns within 128 requests and none merges.
The window fills and every freed entry is contested. Over the first 900
cycles the difference between the two ports' acceptance counts may move
by at most 19 (guide 5.3), and ``MERGE_COUNT`` must not change during the
load. ``MERGE_COUNT`` and ``STALL_COUNT`` must then be non-zero. Covers
guide 5.2 rule 3 and 5.3, review finding R3 and review case S1.

4.12 latency
------------

Every response in the timed phases must arrive within 20 cycles. The first
phase sends four distinct words to the four sub-banks of one slice in two
cycles and fills the rest of each 5-cycle period with the other slices, so
no sub-bank sees two words within 4 cycles. The second phase is a random
stream planned under the same rule. The third sends both ports to one word
for 5 cycles at a time, moving to the next sub-bank each time, so that
entries carry several slots of each port and the completion path holds
several completions per port at once. The first two phases are repeated at
a window length of 1. A request whose sub-bank did see another word within 4
cycles, for example after a stall, is excluded from the bound.

Then an isolated request from each port to each slice at each window
length must take exactly the nominal latency, 16 cycles less one per step
of length below 4. At each length, port 1 also holds 0 to 9 entries of a
slice open with words of one sub-bank, and a request of port 0 to another
sub-bank, which takes the next free entry, must see the same nominal
latency. Last, with both response ports held at 0, each port must accept
between 128 and 132 requests and then stop. Port 0 must resume when its
responses are taken while port 1 stays stopped. Covers guide 5.3 and 5.4,
and review finding R4.

4.13 One-slice loads
--------------------

The latency run ends its timed phases with these loads. Both ports load one
slice at the full rate, with one word in each of its
four sub-banks, so that no request meets a bank conflict and every response
must arrive within 20 cycles. The source looks at ``reqP_ready`` and
presents a test-and-set in every cycle in which it is 1, port 0 first. A
word last opened 5 or more cycles ago opens a new entry, the oldest such
word first. Otherwise the request merges into the word of sub-bank
(cycle + port) mod 4, or into a random word. Each of the four window lengths
gets four loads of 600 cycles: reopening every 5 cycles and as often as the
length allows (L+1 cycles), each with rotating and random merges. Every load
must have at least 1,000 responses timed, so the ports must keep close to
the full rate. A last-slot stream follows, in which port 0 opens an entry
alone, both ports fill it to seven slots, and both hit it in the cycle with
one slot left, 150 times. Last, twelve loads change the window length in
mid-load, once for each ordered pair of lengths, so that entries of two
lengths share the window. Covers guide 5.4 and specification 4.2 and 13.5.

4.14 window_search
------------------

This run is made only by ``make window-search``, which builds the bench with
``WINDOW_PROBE`` and runs it for many seeds. Each seed makes 40 random
one-slice loads of 400 cycles like those of ``one_slice``, with random idle
cycles, words that linger past their reopen time and, in half of the loads,
a window-length change after 200 cycles. The probe reads the window entries
in use in each slice, busy entries and those allocated in the cycle, and the
search fails on a latency over 20 cycles or a full window. The case
``make window-search-case`` builds the window at 16 entries, and the search
must fail there.

4.15 Bench cases
----------------

``make bench-cases`` applies each patch of tests/cases/bench to a copy of the
RTL, builds the bench and makes one run, which must end in ``BENCH FAIL``
with the text given for the case. The cases are listed below.

.. table:: Bench cases

   ============================  ==========================================  ===========================
   Case                          Change                                      Run and failure
   ============================  ==========================================  ===========================
   ``lane1_waits_for_two_free``  lane 1 takes an entry only when two are     ``test=hot``, acceptance
                                 free, so it loses every contest for the     counts of the ports drift
                                 last free entry                             apart
   ============================  ==========================================  ===========================

5. Coverage of the design review
================================

The findings and cases of the design review that the bench covers are
listed below. Findings R7 to R9 concern the layout and are covered by the
flow's scripts.

.. table:: Review findings

   =======  ========================================  ==============================
   Finding  Case                                      Runs
   =======  ========================================  ==============================
   R1       first request to an idle slice            first_access, idle
   R2       AXI4-Lite traffic and clears across a     core_reset, reset_min, clear
            core reset
   R3       cross-port order at a full window, port   hot, collisions
            starvation on a hot sub-bank
   R4       latency of distinct words over one        latency
            slice's sub-banks
   R5       configuration reset under traffic,        cfg_reset, collisions
            ``WINDOW`` write with open entries
   R6       undefined bitmap at power-on              every run starts with a clear
   S1       completions piled up after bank           hot
            conflicts
   S2       B or R response held through a core       core_reset
            reset
   S3       accepted request checked against a new    cfg_reset, range
            segment base
   S4       configuration reset during a clear        cfg_reset
   =======  ========================================  ==============================

6. Coverage of the protocol models
==================================

The counterexamples of the Marshland-AMO protocol models, section 7, that
need a sequence of their own at the pins are listed below with the run that
holds each.

.. table:: Model counterexamples

   ====  ===============================================  ==========
   Case  Sequence                                         Run
   ====  ===============================================  ==========
   M2    two entries of one word granted in consecutive   collisions
         cycles behind a busy sub-bank
   M4    two closed entries of one word and a younger     hot
         word behind a busy sub-bank
   M12   clear in the first cycle after a configuration   cfg_reset
         reset while the slices report done
   ====  ===============================================  ==========

7. Limits
=========

Some rules of the guide cannot be seen at the pins, or name no exact figure.
The bench reads them as follows.

- The bench requires the nominal latency exactly for a request whose port
  has no other request in flight, also while other requests hold entries of
  its slice open, which is more than the guide's condition.
- The guide says that requests accepted near a clear's acceptance may fall
  on either side but gives no bound. The bench allows 8 ``core_clk`` cycles
  after the acceptance, the length of the hold-off.
- That the request ports stay held until every slice has stopped a
  cancelled clear is not visible, since ``STATUS`` is reset with the
  configuration. The bench checks only that a later clear works.
- A counter read may return a count one register stage old.
- Unlisted bits are checked to read 0 in ``STATUS`` and ``CONTROL``, not in
  ``WINDOW``, and writes to unlisted bits are not checked.
- ``STALL_COUNT`` has no exact value at the pins. It is checked to be 0
  after a counter reset with no traffic and non-zero on a hot sub-bank.
- Merging is checked only as a non-zero ``MERGE_COUNT`` after a burst to one
  word and on a hot sub-bank, and through the sum of ``WORD_COUNT`` and
  ``MERGE_COUNT``.
- Grants are not visible at the pins. The bench infers them from response
  times, because on a port with no other response waiting a response follows
  its grant by a fixed number of cycles, and counts entries with
  ``WORD_COUNT``.
- Whether a slice still shows done to the clear state machine when a clear
  arrives after a configuration reset is not visible at the pins. The words
  are already 0 after the cancelled clear's sweep, so case M12 checks that
  the new clear holds the request ports for a full sweep. The bench measures
  that hold at every clear, from the write's acceptance to the first edge
  more than 8 cycles later that samples ``req0_ready`` at 1.
- Counter wrap at 2^32 and scan shift are not run.
