=====================================
Marshland-AMO port and register guide
=====================================

1. Function
===========

Marshland-AMO applies set and test-and-set operations to a visited bitmap of
262,144 vertices. Two request ports each accept one request per ``core_clk``
cycle. Every accepted request gets exactly one response on the response port
of the same number, in the order in which that port accepted its requests,
unless a core reset intervenes. An AXI4-Lite slave on ``cfg_clk`` sets the
segment base and the window length, starts a bitmap clear and reads the
event counters.

This guide gives everything that can be seen at the ports and registers. A
testbench written from it needs no knowledge of the slices, windows or
sub-banks, except where a rule names them to say when an order is free.

2. Clocks and resets
====================

The clocks and resets are listed below. Both resets are synchronous and
active low, and each is sampled on the rising edges of its own clock.

.. table:: Clocks and resets

   ===============  =========  ==========================================================
   Port             Period     Description
   ===============  =========  ==========================================================
   ``core_clk``     1,250 ps   request, response, bitmap and counter clock (800 MHz)
   ``cfg_clk``      2,500 ps   AXI4-Lite clock, ``core_clk`` divided by two
   ``core_rst_n``   --         core reset, sampled by ``core_clk``
   ``cfg_rst_n``    --         configuration reset, sampled by ``cfg_clk``
   ===============  =========  ==========================================================

``cfg_clk`` is derived from the source of ``core_clk``, so every rising edge of
``cfg_clk`` coincides with a rising edge of ``core_clk``. The two clocks are
timed as one synchronous pair and no synchronizer lies between them. In scan
shift both clock ports carry the 100 MHz scan clock.

``core_rst_n`` must be held low for at least 8 rising edges of ``core_clk``.
``cfg_rst_n`` must be held low for at least 4 rising edges of ``cfg_clk``.
These lengths cover the two register stages that carry the core reset into
each slice, every internal pipeline and the open handshakes of both clocks.
A reset shorter than its minimum has no defined effect.

3. Ports
========

3.1 Request ports
-----------------

Each request port ``reqP_`` (P = 0, 1) is listed below. A request is
accepted on a rising edge of ``core_clk`` at which ``reqP_valid`` and
``reqP_ready`` are both 1.

.. table:: Request port P

   =====================  =====  =====  ==================================================
   Port                   Dir    Width  Description
   =====================  =====  =====  ==================================================
   ``reqP_valid``         in     1      a request is presented
   ``reqP_ready``         out    1      the port can accept a request
   ``reqP_vertex``        in     32     vertex ID
   ``reqP_tag``           in     16     requester tag, returned in the response
   ``reqP_op``            in     1      0 set, 1 test-and-set
   =====================  =====  =====  ==================================================

``reqP_ready`` comes from a register and never depends on the current
``reqP_valid``. It can fall without a transfer. Once ``reqP_valid`` is 1 the
source must hold it, and hold the vertex, tag and op, until the request is
accepted.

3.2 Response ports
------------------

Each response port ``rspP_`` is listed below. A response is delivered on a
rising edge of ``core_clk`` at which ``rspP_valid`` and ``rspP_ready`` are
both 1.

.. table:: Response port P

   =====================  =====  =====  ==================================================
   Port                   Dir    Width  Description
   =====================  =====  =====  ==================================================
   ``rspP_valid``         out    1      a response is presented
   ``rspP_ready``         in     1      the sink takes the response
   ``rspP_tag``           out    16     tag of the request
   ``rspP_op``            out    1      op of the request
   ``rspP_won``           out    1      this test-and-set set its bit (section 5)
   ``rspP_error``         out    1      the vertex was out of range (section 4)
   =====================  =====  =====  ==================================================

``rspP_valid`` and the payload come from registers. Once ``rspP_valid`` is 1
it stays 1, with the payload unchanged, until the response is delivered.
``rspP_ready`` may change in any cycle.

3.3 AXI4-Lite slave
-------------------

The configuration slave has the ports below, with a 12-bit byte address and
32-bit data. Protection signals are not implemented.

.. table:: AXI4-Lite ports

   =====================  =====  =====  ==================================================
   Port                   Dir    Width  Description
   =====================  =====  =====  ==================================================
   ``axil_awvalid``       in     1      write address valid
   ``axil_awready``       out    1      write address ready
   ``axil_awaddr``        in     12     write byte address
   ``axil_wvalid``        in     1      write data valid
   ``axil_wready``        out    1      write data ready
   ``axil_wdata``         in     32     write data
   ``axil_wstrb``         in     4      write byte strobes
   ``axil_bvalid``        out    1      write response valid
   ``axil_bready``        in     1      write response ready
   ``axil_bresp``         out    2      write response, OKAY or SLVERR
   ``axil_arvalid``       in     1      read address valid
   ``axil_arready``       out    1      read address ready
   ``axil_araddr``        in     12     read byte address
   ``axil_rvalid``        out    1      read data valid
   ``axil_rready``        in     1      read data ready
   ``axil_rdata``         out    32     read data
   ``axil_rresp``         out    2      read response, OKAY or SLVERR
   =====================  =====  =====  ==================================================

The slave follows the AXI4-Lite handshake rules. Every ready and valid output
comes from a register. The write address and write data can arrive in either
order or together. The slave holds one write and one read at a time, and a
read and a write can be in progress together. A write takes effect on the
``cfg_clk`` edge that completes the later of its two handshakes, which is
called the write's acceptance below. ``axil_bvalid`` rises after that edge.

3.4 Test ports
--------------

The test ports are listed below. In functional operation ``test_mode`` and
``scan_en`` must be 0 and ``scan_in`` is ignored.

.. table:: Test ports

   =====================  =====  =====  ==================================================
   Port                   Dir    Width  Description
   =====================  =====  =====  ==================================================
   ``test_mode``          in     1      1 in scan modes: every clock gate open, SRAMs idle
   ``scan_en``            in     1      1 during scan shift
   ``scan_in``            in     28     scan chain inputs
   ``scan_out``           out    28     scan chain outputs
   =====================  =====  =====  ==================================================

In scan shift ``test_mode`` and ``scan_en`` are 1 and chain k shifts from
``scan_in[k]`` to ``scan_out[k]``. The integration notes give each chain's
clock, length and polarity. The SRAMs are held idle while ``test_mode`` is 1,
so shift never writes the bitmap.

4. Addressing
=============

A request addresses bit ``offset`` of the bitmap, where

``offset = (reqP_vertex - SEG_BASE) mod 2^32``.

An offset of 2^18 or more is out of range. Such a request is accepted as
usual, changes no state and gets a response with ``rspP_error`` = 1 and
``rspP_won`` = 0, in its place in the port's order.

Each request uses the ``SEG_BASE`` in force on the edge that accepted it.
Requests accepted before a write to ``SEG_BASE`` is accepted use the old
value. Requests accepted after that write's ``axil_bvalid`` has risen use the
new value. A request accepted in between may use either. A configuration
reset does not change the base that an accepted request uses.

Inside the range the word index is ``w = offset[17:6]`` and the bit within
the word is ``offset[5:0]``. The word lives in one slice and one sub-bank:

- ``bank = w[3:2] ^ w[5:4] ^ w[7:6] ^ w[9:8] ^ w[11:10]``
- ``slice = w[1:0] ^ bank``
- ``address = w[11:4]``

A sweep of the words at any power-of-two stride up to 1,024 words visits the
four slices equally. Sections 5 and 7 use slice and sub-bank only to say when an
order is free or when a latency holds.

5. Operations and ordering
==========================

5.1 Operations
--------------

A set writes 1 to its bit. Its response has ``rspP_won`` = 0.

A test-and-set writes 1 to its bit. Its response has ``rspP_won`` = 1 exactly
when this request changed the bit from 0 to 1. Between two clears at most
one request per bit changes it, so at most one test-and-set per bit wins.

Every response returns the request's tag in ``rspP_tag`` and its op in
``rspP_op``.

5.2 Order
---------

Requests take effect on the bitmap one after another, in an order called the
update order. Between two clears the first request in update order to a bit
sets it, and no later request to that bit wins. The update order obeys the
rules below and is otherwise free.

1. Requests of one port to one bit take effect in acceptance order.
2. A request accepted after a response to another in-range request for the
   same bit was delivered follows that request in update order. Such a
   request finds its bit set and never wins.
3. Requests of the two ports to one bit are otherwise in either order. A
   request of one port can overtake an earlier-accepted request of the
   other port, for example when the other port waits for credit to another
   slice or when a window is full.

From these rules, the outcomes below hold at the pins for requests to one
bit between two clears.

.. table:: Outcomes for requests that meet on one bit

   ==============================================  ============================================================
   Case                                            Outcome
   ==============================================  ============================================================
   test-and-sets of one port only                  the first accepted wins, the others do not
   test-and-sets of both ports                     exactly one wins; which one is free, but never a request
                                                   behind an earlier request of its own port
   a set, then test-and-sets of the same port      no test-and-set wins
   a set and test-and-sets of both ports           at most one test-and-set wins, and only one that precedes
                                                   the set in update order
   any request after a delivered response          does not win
   requests to different bits of one word          independent, each as if alone
   ==============================================  ============================================================

Requests to one 64-bit word that arrive close together are merged into one
read-modify-write. Merging is seen only in latency and in ``MERGE_COUNT``.

5.3 Flow control and resources
------------------------------

A port lowers ``reqP_ready`` when its reorder buffer is full, when the slice
that its next request addresses has no space, during a clear, and during a
reset and its hold-off. Requests that wait keep the rules of section 5.2.

.. table:: Shared resources

   ===============================  ===============================================================
   Resource                         Behaviour at the pins
   ===============================  ===============================================================
   reorder buffer, 128 slots/port   With ``rspP_ready`` held 0, port P accepts at least 128 and
                                    at most 132 requests, then holds ``reqP_ready`` at 0 until a
                                    response is delivered. A port never holds more than 132
                                    requests whose responses are not delivered.
   window of a slice, full          requests to that slice wait; ``reqP_ready`` may fall; a
                                    freed entry goes to the two ports in turn
   merge group of 8, full           the next request to that word opens a new group; no
                                    change in outcome
   sub-bank, busy                   latency grows; no change in outcome
   completion path of a slice       at most one completion per port per cycle leaves a slice;
                                    latency grows; no response is lost
   ===============================  ===============================================================

Neither port can starve the other at a full window. When both ports present
requests for one sub-bank of one slice in every cycle, no request merges
(``MERGE_COUNT`` does not change) and ``rspP_ready`` is 1 throughout, the
numbers of requests accepted from the two ports over any stretch of cycles
differ by at most 19.

5.4 Throughput and latency
--------------------------

With both ports presenting a request in every cycle to random vertices
inside the segment and both response ports ready in every cycle, the unit
sustains 2 requests per cycle.

A response is valid at most 20 ``core_clk`` cycles after the edge that
accepted its request, counted to the first edge at which ``rspP_valid`` is
sampled 1, when these conditions hold: ``rspP_ready`` has been 1 throughout,
no clear or reset is in progress, and no two requests to different words of
the same slice and sub-bank were accepted within 4 cycles of each other.
With the default window length of 4 the nominal latency is 16 cycles, and
each step of the window length below 4 removes one cycle. A request takes
exactly the nominal latency when no other request of its port or of its
slice is in flight and ``rspP_ready`` is 1.

6. Clear
========

Writing 1 to ``CONTROL.CLEAR`` starts a bitmap clear. ``STATUS.CLEAR_BUSY``
reads 1 from the write's acceptance until every word is 0 and every slice has
acknowledged the end of the clear. With no request in flight, ``CLEAR_BUSY``
returns to 0 at most 300 ``core_clk`` cycles after the write's acceptance.
A write of 1 while ``CLEAR_BUSY`` is 1 either has no effect or starts one more
clear after the running one. In both cases every word is 0 when
``CLEAR_BUSY`` returns to 0. Every run starts with a clear, since the bitmap is undefined after
power-on and after scan shift.

On both request ports ``reqP_ready`` is 0 at every ``core_clk`` edge from 9
cycles after the write's acceptance until ``CLEAR_BUSY`` returns to 0.
Requests whose responses were delivered before the clear was accepted took
effect before it, and requests accepted after ``CLEAR_BUSY`` returns to 0 see
the cleared bitmap. A request accepted within 8 ``core_clk`` cycles after the acceptance of
the clear write can take effect before or after the clear, and keeps the
rules of section 5.2 on whichever side it falls. Software that needs an exact
boundary waits for every response before it writes ``CONTROL.CLEAR``.

A core reset during a clear restarts it from the first word once the reset
ends, and ``CLEAR_BUSY`` stays 1 until that clear completes. A configuration
reset cancels a clear. The bitmap is then undefined until a new clear
completes, and the request ports stay held until every slice has stopped
clearing.

7. Resets
=========

7.1 One domain alone
--------------------

A reset of one clock domain alone has the effects below. The port values
in the last column hold from the second rising edge of the port's own clock
at or after the edge that first samples the reset low, and until the
hold-off ends. The
hold-off is the time after the reset port returns to 1 during which the
internal reset stages still release. It ends at most 8 ``core_clk`` cycles
after the last edge that sampled the reset low, and later only while a clear
holds the ports (section 6).

.. table:: Reset of one domain

   ===============  =======================================  ==================================  ============================================
   Reset            Clears                                   Keeps                               Ports during the reset and its hold-off
   ===============  =======================================  ==================================  ============================================
   ``core_rst_n``   request ports, reorder buffers,          ``SEG_BASE``, ``WINDOW``, a         ``reqP_ready`` 0, ``rspP_valid`` 0,
                    slices, counters, requests in flight     pending clear, the bitmap           ``axil_awready``, ``axil_wready`` and
                    (they get no response)                                                       ``axil_arready`` 0; an ``axil_bvalid`` or
                                                                                                 ``axil_rvalid`` already at 1 stays at 1
                                                                                                 until delivered
   ``cfg_rst_n``    AXI4-Lite slave and transfers in         requests in flight (they complete   ``reqP_ready`` 0, every AXI4-Lite ready and
                    progress, ``SEG_BASE`` and ``WINDOW``    with their accepted base),          valid 0; responses continue
                    to defaults, a running clear             counters, the bitmap unless a
                                                             clear was running
   ===============  =======================================  ==================================  ============================================

A request in flight at a core reset gets no response, and its bit may or
may not have been set. An AXI4-Lite read or write already accepted by the
slave when a core reset starts completes as usual. A read of a counter
during a core reset returns any value between 0 and the count before the
reset.

7.2 Both together
-----------------

Both resets together have the effects of both rows. At power-on both resets
must be asserted together, with each held for its minimum length.

7.3 After a reset
-----------------

The first request presented in the cycle after a reset ends is accepted
once the hold-off is over and is processed like any other. The first
AXI4-Lite transfer presented in the cycle after a reset ends is accepted
once the hold-off is over.

8. Registers
============

The registers are listed below. Addresses are byte offsets, address bits
[1:0] are ignored, and every register is 32 bits wide. Writes to read/write
registers honour ``axil_wstrb``. A write to a read-only register has no effect
and returns OKAY. Any address not listed returns SLVERR, and a read of it
returns 0.

.. table:: Register map

   ========  ====================  ======  ============  ===========================================================
   Offset    Name                  Access  Reset         Description
   ========  ====================  ======  ============  ===========================================================
   0x000     ``ID``                RO      0x414D4F01    block identifier
   0x004     ``CONTROL``           WO      --            bit 0 ``CLEAR``: 1 starts a bitmap clear; bit 1
                                                         ``COUNT_RESET``: 1 sets every counter to 0; reads 0
   0x008     ``STATUS``            RO      0             bit 0 ``CLEAR_BUSY``
   0x00C     ``SEG_BASE``          RW      0x00000000    first vertex of the segment
   0x010     ``WINDOW``            RW      3             bits [1:0]: window length in cycles, minus one
   0x020     ``REQ0_COUNT``        RO      0             requests accepted on port 0
   0x024     ``REQ1_COUNT``        RO      0             requests accepted on port 1
   0x028     ``WON_COUNT``         RO      0             responses delivered with ``won`` = 1, both ports
   0x02C     ``ERROR_COUNT``       RO      0             responses delivered with ``error`` = 1, both ports
   0x030     ``MERGE_COUNT``       RO      0             in-range requests merged into an open window entry
   0x034     ``WORD_COUNT``        RO      0             word read-modify-writes, clears not counted
   0x038     ``STALL_COUNT``       RO      0             sub-bank cycles in which a closed entry waited and none
                                                         was granted
   ========  ====================  ======  ============  ===========================================================

``CONTROL`` bits are taken only when byte 0 is strobed. Unlisted bits read 0,
and writes to them have no effect. A read returns the value of a register at
some ``core_clk`` edge between 2 ``core_clk`` cycles before its address
handshake and its data handshake.

The counters count in the ``core_clk`` domain, wrap at 2^32, are set to 0 by
a core reset and by ``COUNT_RESET``, and keep their values through a
configuration reset. Events from one ``core_clk`` cycle before a
``COUNT_RESET`` write's acceptance until its ``axil_bvalid`` rises may or may
not be counted. Once every response has been delivered, ``WORD_COUNT`` plus
``MERGE_COUNT`` equals the number of in-range requests accepted since the
counters were last set to 0, when no request was in flight at that time.

A write to ``WINDOW`` applies to window entries opened after it reaches the
slices. Entries already open keep the length they were opened with, so a
change moves only latency and merging, never an outcome.
