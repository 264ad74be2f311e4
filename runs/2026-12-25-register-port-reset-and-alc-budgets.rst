Register port across its reset, and the allocator's utilization
==================================================================

Two faults left by the last change of the RTL and layout were mended in one
new layout. The register port's ``clk_reg`` side acted on the port while the
register-port reset was still on its way to it, and the allocator's layout
of the ``PAIRS`` change missed its 62% utilization target. The RTL of the
first changed the top alone, the mend of the second changed the allocator's
port budgets, and both the allocator and the top were laid out again. The
slice's inputs are unchanged and its layout came out bit for bit as before
(MD5 of its final DEF ``d1d3f5f6``).

Register port across its reset
------------------------------

``rst_reg_n`` passes the synchronizer's cleared flip-flop, its sampling
flip-flop ``rst_reg_sync_n`` and the station ``rst_reg_station_n``, so the
handshake in ``top_reg_port`` is held in reset only from the third
``clk_reg`` edge after the assertion. The initiator is reset with the port
at the assertion itself, may drive any fields from then on and may raise a
new request as soon as ``rst_reg_n`` is released. In the two cycles between,
the handshake acted on the port three ways that the reset did not undo:

* A request registered at edge *N*, with ``rst_reg_n`` asserted between *N*
  and *N* + 1: at *N* + 1 the handshake raised ``rac_req``, and the request
  word, which followed the port while ``rac_req`` was low, took the fields
  that the initiator drove in reset. A read of ``ID`` became a write of
  0xF4 to ``BASE[3]``, and other fields gave ``PAIRS`` writes and
  ``CONST`` or ``REG`` reads.
* A request raised after a pulse that spans no ``clk_reg`` edge was
  registered at the next edge and raised ``rac_req`` at the one after. The
  core made the access, the reset withdrew ``rac_req`` at the third edge,
  and the access was made again after the reset, so a write returned its
  own value as the old word.
* A pulse between the edge at which the core's acknowledge was seen and the
  next left ``reg_ack`` high for the cut request for one cycle, and a new
  request raised after the pulse took it, with the cut request's data.

``5762c64`` takes the fields at the edge that registers the request and
holds them while the request or ``rac_req`` is high, clears both request
registers with the handshake, raises ``rac_req`` only for a request that is
registered at two edges (``request`` and ``request_seen``), and gates
``reg_ack`` with ``rst_reg_sync_n`` as well as the station. Every access now
takes one ``clk_reg`` cycle more, and ``reg_ack`` is low from the first edge
after the assertion instead of the second. ``rst_reg_sync_n`` drives the
station and, through the gate, the ``reg_ack`` port alone, so the reset
check still finds it sampled by one flip-flop.

The bench test ``make regreset-lanes`` (``dcd09e8``) runs at ``LANES`` =
2, 3 and 4: 720 trials with the assertion in the cycles around the
registration of a request and the initiator driving ``BASE``, ``PAIRS``,
``CONST`` or ``REG`` fields in reset, 24 short pulses across a request with
a new request raised at the first negative ``clk_reg`` edge after the
release, and 90 short pulses in the three cycles before ``reg_ack`` would
rise. Each lane count gave, on each RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - result at each of ``LANES`` = 2, 3, 4
   * - ``647cb3c``
     - 174 errors: 120 in the assertion sweep, 18 after short pulses, 36
       before an acknowledge
   * - ``5762c64`` with ``IDLE`` acting on ``request`` alone
     - 6 errors, all after short pulses
   * - ``5762c64`` with ``reg_ack`` gated by the station alone
     - 36 errors, all before an acknowledge
   * - ``5762c64``
     - ``REGRESET PASS``: 720 trials, 24 short pulses, 90 before an
       acknowledge

Lines of the failing runs at ``LANES`` = 4, one from each kind::

    ERROR LANES=4 read of 0000, write of f196e3b7 to 0107 in reset, assertion at N+0.05 ns, release at N+4+0.4 ns: BASE[7] reads 000000b6, held 00000000 before
    ERROR LANES=4 read of 0000 pending, pulse 0.05 to 0.60 ns after edge M, write of b5861d49 to 0103 in reset, then the write of 5341263c to 0109: it returns 0000003c, with 0000002a held before
    ERROR LANES=4 read of 0000 pending, pulse 0.05 to 0.60 ns after edge A-1 with A=6, write of fe0a9934 to 010f in reset, then the read of 0101: it returns 4b524601, not 0000003c (the cut request's answer is 4b524601)

The first is from ``647cb3c``, the second from the variant without the
two-edge request, the third from the variant without the gate.

The bench's model moves the window of an ordered ``CONST`` read's start
edge by one ``clk_reg`` period (15 to 27 ``clk`` cycles, was 9 to 21), and
the bench's 12 runs pass (``make bench``).

The register-port protocol model now takes the reset as it reaches the
flip-flops and the allocator's ``req_core`` register. With both, it found a
fourth case: a pulse that spans no ``clk_reg`` edge holds the handshake in
reset for one edge, the core can still give a one-cycle acknowledge for the
request that the reset withdrew some five ``clk`` edges later, and at 5
``clk`` edges per ``clk_reg`` period the acknowledge synchronizer showed it
after ``WAKE``, with the handshake back in ``IDLE``. Two mends pass the
model: a second cleared flip-flop in the register-port synchronizer
(``ace5f0d``), so that every pulse holds the handshake for two edges, and
``WAKE`` held for two cycles (``9cec28c``). Neither stands: the top did not
route with the first and missed setup with the second (see Layouts), and
``15435b7`` returned the register port to the RTL of ``5762c64``. The case
is open and listed. The bench runs at 6 ``clk`` edges per period and cannot
show it.

The model's runs (Kelowna-RF protocol models, section Results), with the
allocator's ``req_core`` register and resets of any length, at 5 to 7
``clk`` edges per period:

.. list-table::
   :header-rows: 1

   * - model
     - result
   * - as built
     - "acknowledge seen while idle" (R4), 117,291 states on one thread
   * - as built, with that assertion removed
     - every data, ownership and order assertion passes with a bound of 14
       edges (5,286,048 states); with 13, "request not acknowledged in time"
   * - without ``request_seen``
     - "access made twice for one request"
   * - ``reg_ack`` gated by the station alone
     - "acknowledge without a request"
   * - the request word following the port while ``rac_req`` is low
     - "access made for a request that is gone"
   * - two cleared flip-flops (``ace5f0d``)
     - passes, 3,912,025 states
   * - ``WAKE`` for two cycles (``9cec28c``)
     - passes with a bound of 14, 5,468,626 states

Allocator utilization
---------------------

The check holds the allocator's routed utilization under 62.5%. Release
1.0's layout (final-alc-10) read 62.48% and final-alc-11, the layout of the
``PAIRS`` change, 62.69%. The earlier record compared 504 hold cells of
final-alc-11's final DEF with the 358 that release 1.0's hold stage alone
inserted. Counted the same way, by the hold repair's cell names in each
final DEF, the two layouts have 452 and 504.

.. list-table::
   :header-rows: 1

   * - layout
     - cell area (um2)
     - utilization
     - hold cells
     - on the load buffer's data inputs
     - on the pair register's data inputs
   * - final-alc-10 (``dab99b9``, rebuilt bit for bit)
     - 1,417.8
     - 62.48%
     - 452
     - 7
     - 154
   * - final-alc-11 (``f5b75ac``)
     - 1,427.2
     - 62.69%
     - 504
     - 78
     - 129
   * - final-alc-12 (``633025d``)
     - 1,403.0
     - 62.16%
     - 228
     - 0
     - 5
   * - final-alc-13 (``f32f34e``)
     - 1,417.9
     - 62.48%
     - 375
     - 0
     - 140

The growth had two parts. The hold repair after global routing inserted
122 buffers in final-alc-11 against 74 in final-alc-10, 78 of them on the
load buffer's data inputs. Those paths start at the ``cl_data`` pins, whose
minimum input delay was 0 in both modes, and end at registers whose clock
came some 22 ps after the budgets' mean arrival (20.6 ps in final-alc-10),
so the 128 load bits lay within a few ps of the 10 ps hold margin and
crossed it together. That repair also used ``BUFx2``, since its session read
the platform's list of barred cells afresh and the delay cells that the
hold stage frees stayed barred. In final-alc-10, second, the setup repair
after the hold stage met a 4 ps miss and resized 1,359 cells, 631 of them
down, which took some 0.2% of area back; final-alc-11 had no miss there and
kept its sizes.

Mends laid out in turn, each from floorplan to final unless stated:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - alc-trial-1
     - the hold repair after global routing frees the delay cells
       (``5b39991``), from final-alc-11's hold database
     - 1,423.8 um2, 62.61%
   * - alc-trial-2
     - as alc-trial-1, and a power and area recovery after the hold stage's
       setup repair
     - every step taken back, nothing changed; not kept
   * - alc-trial-3
     - as alc-trial-1, and a 30 ps functional minimum on the load pins
     - 62.69%: 85 hold cells left on the load buffer's inputs for the shift
       mode's 0 ps minimum, and 143 on the pair register's
   * - final-alc-12
     - port budgets version 4 (``633025d``): 30 ps on the load pins in both
       modes and on the pair pins in the shift mode
     - 62.16%, 228 hold cells, setup +20.1 ps, hold +9.6 ps; kept
   * - final-alc-13
     - version 4 with the pair pins back at 0 in the shift mode
       (``f32f34e``, reverted by ``1dac983``)
     - 62.48%, 375 hold cells; the top did not route with its views

In alc-trial-3 the pair inputs' hold slack at global route was 39.1 ps in
the functional mode and 9.1 ps in the shift mode on the same paths: the
shift mode's 0 ps minimum, on data inputs that it does not capture, set the
pair register's hold cells. Version 4 gives the load pins a 30 ps minimum
in both modes and the pair pins 30 ps in the shift mode too (Partition port
budgets, Version 4). The load pins are driven by the top's constant-load
input register across the left arm, and flat-timing-12 had 84.6 ps of hold
at FF through them. The pair pins are padded by the top, which reads the
hold that they need from the allocator's views.

final-alc-13 tried the pair's 0 ps back, in case the pair padding at the top
crowded the notch corner, but the top routed with final-alc-12's views and
not with final-alc-13's (see Layouts), so final-alc-12 stands: 62.16%
(cells 1,403.0 um2), 228 hold cells in all, none on the load buffer's data
inputs and 5 on the pair register's.

Layouts
-------

The slice's inputs are unchanged, and its layout came out bit for bit as
before (MD5 of its final DEF ``d1d3f5f6``). The allocator's is final-alc-12
(``21256413``). The top took six runs:

.. list-table::
   :header-rows: 1

   * - run
     - RTL and allocator views
     - result
   * - pnr-kelowna-55
     - ``5762c64``, final-alc-12
     - routed; after the ECO setup +5.2 ps at SS, hold +5.6 ps at FF
   * - pnr-kelowna-56
     - ``ace5f0d`` (two cleared flip-flops), final-alc-12
     - global route left 301 gcell edges over capacity at the notch corner
       after the hold repair, against the gate of 150
   * - pnr-kelowna-57
     - ``ace5f0d``, final-alc-13
     - the placement's setup repair buffered 1,152 nets and put 880 cells in
       the notch corner (621 in pnr-kelowna-54); 650 gcell edges over before
       any repair and 428 after
   * - pnr-kelowna-58
     - ``9cec28c`` (``SETTLE``), final-alc-12
     - routed (13 gcell edges over at global route); after the ECO setup
       -7.7 ps at SS on ``cl_ready`` to ``cload_ready``, hold +6.4 ps at FF
   * - pnr-kelowna-59
     - ``9cec28c``, final-alc-13
     - 165 gcell edges over capacity; stopped
   * - pnr-kelowna-60
     - ``15435b7`` (the register port of ``5762c64``), final-alc-12
     - the final DEF of pnr-kelowna-55 bit for bit (``2a786acd``): setup
       +5.2 ps at SS and hold +5.6 ps at FF after the ECO, partition clock
       pins 11.0 ps apart at SS, 4,798 hold buffers

pnr-kelowna-58 and pnr-kelowna-59 ran side by side in builds of their own;
the working build matched pnr-kelowna-58 at global route (MD5 of the DEF
``1753b81c``). In pnr-kelowna-58 the failing path runs from the allocator's
``cl_ready`` (400.9 ps from its clock pin in final-alc-12's view at SS)
through three buffers across the left arm to ``cload_ready``, 7.7 ps past the
port's 455 ps. The congestion at the notch corner, where the strip starts
under the allocator, and this path's margin both follow small changes of
the netlist and of the allocator's views. The gate of 150 edges was not
moved. pnr-kelowna-60 is the layout of the working build.

The top's share of SLVT cells is 15.3% (3.5% in pnr-kelowna-54), under the
32% limit. The top's hold buffers on partition input pins rose from 136 in
pnr-kelowna-54 to 245 in pnr-kelowna-60, while the allocator's pair
register went from 129 hold cells to 5: version 4 moves that padding to the
top, which reads the pins' hold from the allocator's views.

Sign-off
--------

One whole run at a time in the working build:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - figures
   * - signoff-alc-11
     - final-alc-12
     - SIGNOFF PASS, 29 passed
     - setup +23.4 ps, hold +9.3 ps, IR 0.28%
   * - signoff-slice-15
     - the unchanged slice
     - OPEN on mutants alone (the 'tool:' row), 28 passed
     - setup +11.8 ps, hold +8.8 ps, IR 0.64%
   * - signoff-kelowna-14
     - pnr-kelowna-60
     - OPEN on levels alone (the slice's 'tool:' row), 29 passed
     - setup +6.5 ps, hold +5.4 ps, IR 1.53%, 812.1 mW, port registers
       7.9 ps from their mean at SS

Lines of the runs' summaries::

    SIGNOFF PASS alc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN slice (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN kelowna (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, faults, record

Flat timing of both levels on the three runs' extractions (flat-timing-13)
passes in both modes at SS and FF: setup +15.9 ps, hold +21.6 ps at SS and
+5.6 ps at FF, partition clock pins 10.6 ps apart at SS and 10.5 ps at FF,
each slice site's port registers within 11.3 ps of their mean. The least
setup of a slice port group is +15.9 ps, on the result inputs of slice 3,
and the allocator's pair input keeps +120.9 ps of setup and +28.4 ps of hold
at FF, its load inputs +98.9 ps and +58.7 ps. The top's sign-off hold of
+5.4 ps and flat +5.6 ps at FF are the thinnest margins of the block, against
+9.2 ps and +8.7 ps in the runs of pnr-kelowna-54.

Scan shift through every chain of the placed levels, the four-state reset
check, the floorplan checks and the targets (SLVT, utilization, latency and
IR sum: the top with the slice 2.18%) pass on these layouts.

A CI rehearsal of ``.ci/run`` on a clean clone of ``3ed75da``, with an empty
home folder (ci-rehearsal-3), passed all 36 steps in 3,351 s of steps and
built the three final DEFs bit for bit as the working build did.

Generated documents
-------------------

The interface notes (``make interface-notes``, with new port slack
sessions) and the edge risks (``make edge-risks``, with new edge slack
sessions) were regenerated from these runs, the hand-off folder and its
manifest by ``make handoff`` and ``make views``, and the routed pictures by
``make release-pictures`` and the routed image targets. The flat-timing table
of the Partition port budgets and the floorplan's table of late clock
arrivals (``make pnr-kelowna-clocks``) were updated by hand from
flat-timing-13 and pnr-kelowna-60. The pin tables came out unchanged. No
ECO script or patch of an earlier layout was left behind: both new layouts
come from the flow's own stages.

Not done
--------

* The open case of the protocol model (Kelowna-RF protocol models, section
  R4) is not mended, and ``make model`` fails on it.
* The release bars were not run, nor further DRC draws of the top.
* The pair register's hold padding now stands at the top's notch corner,
  whose global route follows small changes: pnr-kelowna-56, -57 and -59
  stopped there.
