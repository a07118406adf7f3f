================================
Dumbleyung-DR interface
================================

The block has a track input stream on its west edge, a survivor output stream
on its east edge and an APB slave for configuration and counters on its south
edge. The two streams and the register file are in the ``clk`` domain, and
only the APB slave itself runs on ``pclk``. The function behind the ports is
given in the specification.


Ports
-----

Budgets are counted from the mean clock arrival at the block. Inputs are
driven by BUFx2_ASAP7_75t_R and outputs drive 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 8 14 49

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - Main clock, 998 ps in ``func``, 10 ns in ``shift``.
   * - ``rst_n``
     - in
     - 1
     - clk
     - 300 ps in
     - Synchronous reset of the clk domain, active low.
   * - ``trk_valid``
     - in
     - 1
     - clk
     - 450 ps in
     - Track stream word valid.
   * - ``trk_ready``
     - out
     - 1
     - clk
     - 450 ps out
     - Track stream ready. Registered, then gated by the ``rst_n`` pin.
   * - ``trk_data``
     - in
     - 128
     - clk
     - 450 ps in
     - Track stream word (section Stream words).
   * - ``srv_valid``
     - out
     - 1
     - clk
     - 500 ps out
     - Survivor stream valid. Registered, then gated by the ``rst_n`` pin.
   * - ``srv_ready``
     - in
     - 1
     - clk
     - 500 ps in
     - Survivor stream ready.
   * - ``srv_data``
     - out
     - 128
     - clk
     - 500 ps out
     - Survivor stream word, registered.
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - pclk
     - 2 ns in
     - Synchronous reset of the APB slave, active low.
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - 5 ns in
     - APB select.
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - 5 ns in
     - APB enable.
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - 5 ns in
     - APB write.
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - 5 ns in
     - Byte address, bits [1:0] ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - 5 ns in
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - 5 ns out
     - Read data, registered.
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 5 ns out
     - Ready. Registered, then gated by the ``presetn`` pin.
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - 5 ns out
     - Slave error, registered.
   * - ``scan_en``
     - in
     - 1
     - clk
     - 5 ns in (shift)
     - Scan shift enable and test enable of every clock gate. Held low in
       ``func``.
   * - ``scan_in``
     - in
     - 16
     - clk, [15] pclk
     - 5 ns in (shift)
     - Scan chain inputs. Not read by the RTL, the chains are stitched after
       synthesis.
   * - ``scan_out``
     - out
     - 16
     - clk, [15] pclk
     - 5 ns out (shift)
     - Scan chain outputs. Tied low in the RTL.

Both streams use valid/ready. A word is transferred at a rising edge of
``clk`` at which valid and ready are both high. ``trk_ready`` never depends
combinationally on ``trk_valid``. Once ``srv_valid`` is high it stays high
with ``srv_data`` unchanged until the word is transferred, unless ``rst_n``
goes low. The fitter may change or withdraw ``trk_valid`` and ``trk_data``
until the word is transferred. The block can take one track word per cycle and
send one survivor word per cycle.

The APB slave follows APB3 with wait states. Every access, read or write,
crosses to the clk domain and back, so each one takes several pclk cycles
before ``apb_pready``. The count depends on the phase between the clocks and
is not fixed. ``pclk`` may have any period of 10 ns or more and may stop
between accesses.


Stream words
------------

Bits [127:124] of every stream word give its type.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Type
     - Word
     - Handling at the input
   * - 0
     - track
     - Stored in the current event, or dropped (section Counters).
   * - 1
     - header
     - Opens an event. Bits [123:0] are free and are sent on unchanged.
   * - 2
     - trailer
     - Closes the event. Bits [123:0] are ignored.
   * - 3 to 15
     - bad word
     - Dropped and counted in BAD_WORDS. Framing is unchanged.

Track word (input) and survivor word (output):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [127:124]
     - Type, 0.
   * - [123:64]
     - Six stub addresses, layer L in [64+10L+9 : 64+10L]. 10'h3FF is an empty
       layer. In a survivor word these are the merged stubs.
   * - [63:0]
     - Parameters, passed through unchanged. The fields are in the
       specification, section Words and parameters.

Output trailer:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [127:124]
     - Type, 2.
   * - [17]
     - Event overflow, a track of the event was dropped beyond 256.
   * - [16]
     - Bucket overflow, a track of the event was dropped for a full bucket.
   * - [8:0]
     - Survivor count, 0 to 256.
   * - all others
     - 0.

The output header is the input header word unchanged. For each event the
output carries the header, the survivors in rank order and the trailer, and
events leave in input order.


Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Bits that the
table does not name read 0. Any other address returns ``apb_pslverr`` high
and read data 0 and has no effect. A write to ID is ignored without error.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 18 36

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x0DD00001
     - Block identifier.
   * - 0x004
     - THRESHOLD
     - RW
     - 3
     - [2:0] shared-layer threshold.
   * - 0x010 to 0x01C
     - CMAP0 to CMAP3
     - RW
     - 0x11110000, 0x33332222, 0x55554444, 0x77776666
     - Curvature bin map. Entry i of CMAPn is the bin of curvature index
       8n + i, in bits [4i+2:4i]. Bit 4i+3 reads 0.
   * - 0x020 to 0x02C
     - PMAP0 to PMAP3
     - RW
     - as CMAP
     - Phi bin map, same layout.
   * - 0x030
     - BAD_WORDS
     - RO, write clears
     - 0
     - [15:0] words of type 3 to 15, saturating.
   * - 0x034
     - FRAMING_DROPS
     - RO, write clears
     - 0
     - [15:0] framing faults, saturating.
   * - 0x038
     - BUCKET_DROPS
     - RO, write clears
     - 0
     - [15:0] tracks dropped for a full bucket, saturating.
   * - 0x03C
     - EVENT_DROPS
     - RO, write clears
     - 0
     - [15:0] tracks dropped beyond 256 in an event, saturating.
   * - 0x040
     - EVENTS_OUT
     - RO, write clears
     - 0
     - [15:0] output trailers sent on ``srv``, wrapping.

Note that the default curvature map indexes the two's complement curvature
bits as an unsigned number, so small positive curvatures fall in bin 0 and
small negative ones in bin 7, which are not neighbours. Software should
program a map ordered by signed curvature before the first event (for
example CMAP0 to CMAP3 = 0x55554444, 0x77776666, 0x11110000, 0x33332222).

Counters
~~~~~~~~

- BAD_WORDS counts one for each word of type 3 to 15, inside or outside an
  event.
- FRAMING_DROPS counts one for each track or trailer outside an event and one
  for each header inside an event.
- EVENT_DROPS counts one for each track dropped because 256 tracks of its
  event are already stored. It is checked before the bucket limit.
- BUCKET_DROPS counts one for each track dropped because its bucket already
  holds 16.
- EVENTS_OUT counts one for each trailer transferred on the survivor port.

A counter includes each word by the fourth ``clk`` edge after the word is
transferred on its port. Each counter increments at most once per cycle. The drop counters stop at
0xFFFF and EVENTS_OUT wraps to 0. A write to a counter clears it whatever the
data. When an increment and a clear fall in the same ``clk`` cycle, the clear
wins and the counter reads 0 afterwards.


Configuration
-------------

The register file is in the clk domain, reset by ``rst_n``, and is the only
copy of the configuration, so a read always returns the value that the
datapath uses. A write takes effect at the ``clk`` edge at which the clk
side serves it, which is before ``apb_pready``.

Each event uses the configuration held in the ``clk`` cycle in which its
header is accepted at the port (``trk_valid`` and ``trk_ready`` high). The
rules where a write and a header meet are:

- A write served at the same ``clk`` edge as the header acceptance is not
  seen by that event.
- A write that has completed on APB before the header is accepted applies
  to that event and the ones after.
- A write whose setup phase comes after the header has been accepted does not
  apply to that event, however long the header waits before its event is
  binned.
- For a write in flight while the header is accepted, the order is free. The
  testbench completes every write before it presents the next header.

After a header is accepted, ``trk_ready`` stays low until that header has
entered the binner, which can take a few hundred cycles while the previous
event is still compared. Only one accepted header can wait at a time.


Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Resource
     - Outcome when requests meet
   * - Bank port
     - At most one access per bank per cycle. A fill write has priority and
       reads of that bank wait. Among reads, the lane with the oldest
       reference wins.
   * - Lane input
     - At most one record per lane per cycle. A multicast record goes only to
       lanes without a grant of their own in that cycle.
   * - Provisional store
     - A lane whose reference is not the oldest takes a read only with a free
       entry, reserved in the grant cycle.
   * - Output FIFO port
     - One access per cycle. A write and a read that meet alternate, and
       which goes first is free.
   * - Configuration
     - As in section Configuration.
   * - Counters
     - Clear wins over increment. Saturation as in section Counters.
   * - Committed loser bits
     - A bit set by a commit is seen by reference selection and the grant
       loop from the following cycle. This changes cycles, not results.

None of these changes the output stream, which depends only on the input
stream and the configuration of each event.


Resets
------

At power-up both resets must be applied, in either order, each while its own
clock runs. After that each reset can be applied alone, at any time, with
traffic in flight.

rst_n
~~~~~

Let E be the first ``clk`` edge that samples ``rst_n`` low and R the first
edge that samples it high again. A pulse that is low for one cycle only
(R = E + 1) is a full reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Behaviour
   * - E to R - 1
     - ``trk_ready`` and ``srv_valid`` are low in every cycle in which the
       pin is low, so no transfer completes at these edges.
   * - E + 2 to R + 1
     - Internal state is reset at each of these edges.
   * - R, R + 1, R + 2
     - ``trk_ready`` stays low, also after a pulse of one or two cycles.
   * - R + 3
     - Earliest edge at which a track word is accepted.

``srv_valid`` is low from edge E until the header of the first new event
reaches the output.

A word accepted before E is part of the traffic that the reset discards. The
reset acts on each part of the block as follows:

- Configuration registers return to their reset values and all counters to 0.
- Every event in flight is discarded, with the words in the skid buffer, the
  pending header and its snapshot, both halves of the bucket store, the
  commit queue, the output FIFO and the output register.
- The input is outside an event, so every track and trailer up to the next
  header is dropped and counted in FRAMING_DROPS.
- The output restarts with the header of the first event whose header is
  accepted after the reset. An event that was being sent when the reset came
  may have been cut without its trailer.
- On APB, an access served by the clk side at an edge from E + 2 to R + 1 has no
  effect and completes with ``apb_pslverr`` high and read data 0. An access
  served at or after R + 2 is performed normally. The APB master sees an
  access that overlaps the reset complete in either way, because the clocks
  are unrelated. The handshake itself is not reset, so no access is lost or
  repeated.

presetn
~~~~~~~

``presetn`` resets the APB slave directly at each ``pclk`` edge that samples
it low. ``apb_pready`` is low in every ``pclk`` cycle in which the pin is low.
An access whose setup phase is in the first ``pclk`` cycle after ``presetn``
is sampled high is served normally. It can take a few more wait states than
usual while the clk side finishes an access that the reset cut.

``presetn`` alone leaves the configuration, the counters, the events in
flight and both streams unchanged. An access whose setup phase ended before
``presetn`` fell has normally already been passed to the clk domain and is
performed there, but its completion on APB is lost. The master should read
back any register whose write was cut this way.


Integration notes
-----------------

- After ``rst_n`` the input discards every word up to a header. The fitter
  must start again with a header at or after edge R + 3.
- The sorter must discard an unfinished event when it sees a header, because
  after ``rst_n`` the output restarts with a header and the event that was
  being sent may have no trailer.
- The ``rst_n`` gating of ``trk_ready`` and ``srv_valid`` is a combinational
  path from pin to pin. The 300 ps input delay of ``rst_n`` and the output
  budgets of both streams must hold together, which leaves 168 ps (to
  ``srv_valid``) and 218 ps (to ``trk_ready``) inside the block.
- Software should program the bin maps and the threshold before the first
  header and read back after a reset of either domain.
- The block's 3% IR-drop share assumes bumps at the grid points given in the
  specification, section Floorplan.
