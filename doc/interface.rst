Rybnikon-TRK interface
======================

Rybnikon-TRK receives the sensor's pixel stream and the frame buffer's replay of the previous
frame's pyramid, and answers track requests from the fusion processor. Each request names a track,
the frame it is for and a predicted position. The block tracks the feature from its position in the
previous frame into the requested frame, checks the result by tracking it back, and returns a
refined position in 1/64 pixel with a status. The track table inside the block remembers each
track's positions of its last two frames, so a request carries only the prediction.

This document states what can be seen at the ports. The algorithm and its fixed-point arithmetic
are defined in the Rybnikon-TRK plan (section Tracking function), and the reference model in
``model/trk_model.py`` follows both.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 108 MHz (9.259 ns), southwest corner
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pix_clk``
     - in
     -
     - pixel clock, 27 MHz (37.037 ns), asynchronous to ``clk``, west edge
   * - ``pix_rst_n``
     - in
     - async
     - pixel-domain reset, active low
   * - ``req_valid``
     - in
     - ``clk``
     - request word valid
   * - ``req_ready``
     - out
     - ``clk``
     - block accepts the request word in this cycle
   * - ``req_data[63:0]``
     - in
     - ``clk``
     - request word (see Requests)
   * - ``res_valid``
     - out
     - ``clk``
     - result word valid
   * - ``res_ready``
     - in
     - ``clk``
     - fusion processor takes the result word in this cycle
   * - ``res_data[63:0]``
     - out
     - ``clk``
     - result word (see Results)
   * - ``sen_data[7:0]``
     - in
     - ``pix_clk``
     - sensor pixel
   * - ``sen_fval``
     - in
     - ``pix_clk``
     - sensor frame valid
   * - ``sen_lval``
     - in
     - ``pix_clk``
     - sensor line valid
   * - ``rpl_data[15:0]``
     - in
     - ``pix_clk``
     - replay beat: a row header or two pixels
   * - ``rpl_lval``
     - in
     - ``pix_clk``
     - replay row valid
   * - ``rpl_level[1:0]``
     - in
     - ``pix_clk``
     - pyramid level of the replay row
   * - ``rpl_fval``
     - in
     - ``pix_clk``
     - replay frame valid
   * - ``scan_en``
     - in
     -
     - scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     -
     - test mode: resets come straight from the reset pins
   * - ``scan_in[15:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     -
     - scan chain outputs (tied low in the RTL, connected by scan insertion)

Both streams use valid/ready handshakes on ``clk``. A word is transferred in a cycle in which valid
and ready are both high. Once ``res_valid`` is high it stays high, with ``res_data`` unchanged,
until the word is taken. A request word may change or be withdrawn until it is taken. ``req_ready``
may fall without a transfer. In functional mode ``scan_en`` and ``test_mode`` must be low.

Sensor stream
-------------

The sensor sends frames of 480 lines of 640 pixels. ``sen_fval`` is high from before the first line
to after the last, and ``sen_lval`` is high for the 640 pixels of each line, one pixel on each
rising edge of ``pix_clk``. A sensor frame starts at its first pixel, not at the rise of
``sen_fval``, and a ``sen_fval`` pulse without pixels starts no frame. The block counts lines from
the rise of ``sen_fval`` and pixels from the rise of ``sen_lval``. Pixels beyond the 640th of a line
and lines beyond the 480th are ignored. A line with fewer pixels is never complete, so tracks that
need it are answered with a status (see Statuses). A frame may have fewer lines. Rows that do not
arrive are never complete. Line and frame blanking may have any length, but sensor frames must start
at least 500 ``pix_clk`` periods apart, so that the track table can retire the entries of passed
frames and answer the tracks still waiting for them. ``pix_clk`` may stop in line or frame blanking,
and the block goes on when it runs again. At 858 x 525 clocks a frame, 60 frames/s arrive at 27 MHz.

Replay stream
-------------

The frame buffer replays the previous frame's pyramid on the same pixel clock. Each replay row is
one burst of ``rpl_lval``: a header beat with the row number in ``rpl_data[8:0]`` (bits 15:9 are
zero), followed by the row's pixels two a beat, the even pixel in bits 7:0 and the odd one in bits
15:8. ``rpl_level`` is constant during the burst.

.. list-table::
   :header-rows: 1

   * - level
     - size
     - beats a row (with header)
     - sent during sensor line
   * - 0
     - 640 x 480
     - 321
     - r + 20
   * - 1
     - 320 x 240
     - 161
     - 2r + 15
   * - 2
     - 160 x 120
     - 81
     - 4r + 4

``rpl_fval`` rises before the first header of a replay frame and falls after its last beat. A replay
frame starts at its first header. The replay that starts while sensor frame f is the newest started
frame belongs to frame f, that is, it carries the image that frame f is tracked from. Rows of each
level must come in increasing order. A row whose number is not greater than the last row received
for its level in this replay frame, or is out of range, is dropped. A burst with fewer pixels than
the row's width is never complete. Beats beyond the row's width are ignored.

**Condition of use.** The frame buffer sends row r of level L during sensor line 2^L r + D_L of
the frame that the replay belongs to, with D = (20, 15, 4), as the table gives. Line numbers count
from 0 at the first line of the sensor frame and go on through the vertical blanking (lines 480 to
524 at standard timing). At most 563 beats then fall within one line of 858 clocks. The bands of the
block are sized for this schedule (the plan, section Band division). A replay that is later than the
schedule makes tracks wait and then answer ``LATE``; one that is earlier than the schedule makes
tracks answer ``LATE`` because their rows have been overwritten. A row that is left out makes
every track that needs it answer ``MISSING_ROW``. In no case is a track answered from a row that
does not belong to its frame.

Requests
--------

Bits 63:62 give the kind of request.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - fields
   * - 0
     - track
     - ``[15:0]`` predicted x, ``[31:16]`` predicted y (1/64 pixel), ``[40:32]`` track ID,
       ``[47:44]`` frame
   * - 1
     - new track
     - ``[15:0]`` x, ``[31:16]`` y (1/64 pixel), ``[40:32]`` track ID, ``[47:44]`` frame
   * - 2
     - configuration
     - ``[3:0]`` iteration limit, ``[15:8]`` convergence threshold (1/64 pixel),
       ``[31:16]`` rejection distance (1/64 pixel), ``[55:32]`` texture threshold
   * - 3
     - reserved
     - answered with ``INVALID``

Bits not named above are ignored. ``INVALID`` returns the request's bits 15:0, 31:16, 40:32 and
47:44 in the x, y, ID and frame fields, also for an ID that waits or runs.

Frames are counted by the block from 0, the first sensor frame that it counts after the core reset
(see Resets), and the frame field holds that count modulo 16. Before any frame has started the
newest frame is taken as 15. A track request for frame f is judged against the newest started frame
F by d = (f − F) mod 16: d = 0 is the current frame, 1 to 7 a frame still to come, for which the
request waits, and 8 to 15 a frame that has passed, which is answered ``LATE`` at once. At
acceptance the first that applies is answered: ``INVALID``, ``DUPLICATE``, ``NEW_TRACK``, ``LATE``
for a passed frame, ``NO_HISTORY``, ``OUT_OF_BAND``.

A **new track** request records its position as the track's position in frame f, with no tracking,
and is answered ``NEW_TRACK`` at once. It starts a track, or restarts one that was lost.

A **track** request needs the track's position in frame f − 1 in the table, which either a new track
request for frame f − 1 or a track answered ``OK`` in frame f − 1 leaves there. Without it the
request is answered ``NO_HISTORY``, at once, also for a frame still to come. A track whose predicted
row lies more than 6 rows (384 units) from its previous row is answered ``OUT_OF_BAND`` at once.
Every other track request waits until the bands hold all the rows that it may read (the plan,
section Eligibility), and then runs.

The table keeps two entries of each track, one for each frame parity. A new track request, a track
request that waits, and the end of a track that waited or ran write the entry of frame f, which
replaces the other entry of that parity. An answer decided at acceptance (``LATE`` for a passed
frame, ``NO_HISTORY``, ``OUT_OF_BAND`` of the prediction) loses the entry of frame f where the table
holds one, and no other. Only the entry of frame f − 1 itself is history, however long ago an entry
with the same frame number was written.

A **configuration** word is taken at once. ``req_ready`` then stays low until every earlier request
has been answered, and the configuration applies to every later request. It has no result. The
iteration limit is taken as 1 when 0 and as 10 when above 10.

.. list-table:: Configuration after reset
   :header-rows: 1

   * - field
     - reset value
   * - iteration limit
     - 10
   * - convergence threshold
     - 2 (a level ends once both updates are below 2/64 pixel)
   * - rejection distance
     - 64 (1 pixel)
   * - texture threshold
     - 65536

Results
-------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - x, 1/64 pixel
   * - 31:16
     - y, 1/64 pixel
   * - 40:32
     - track ID
   * - 43:41
     - zero
   * - 47:44
     - frame
   * - 51:48
     - status
   * - 57:52
     - iterations, forward and backward together
   * - 63:58
     - zero

For ``OK`` and ``FB_REJECT`` the position is the tracked position in frame f. For every other
status it is the position of the request. The iteration count covers both passes up to the end of
tracking (60 at most). It is zero for the statuses that are decided without tracking (``LATE``,
``MISSING_ROW``, ``DUPLICATE``, ``NEW_TRACK``, ``NO_HISTORY``, ``INVALID``).

Statuses
--------

.. list-table::
   :header-rows: 1
   :widths: 6 16 58 20

   * - code
     - name
     - meaning
     - table entry for frame f
   * - 0
     - ``OK``
     - tracked, and the backward pass returned within the rejection distance
     - the tracked position
   * - 1
     - ``FB_REJECT``
     - the backward pass ended farther than the rejection distance from the previous position
       in x or y
     - lost
   * - 2
     - ``LOW_TEXTURE``
     - the determinant of a window's normal matrix was below the texture threshold
     - lost
   * - 3
     - ``BORDER``
     - a window left the image
     - lost
   * - 4
     - ``OUT_OF_BAND``
     - the prediction, or a position during tracking, left the vertical range of 3 rows around
       the midpoint of the previous and the predicted row
     - lost
   * - 5
     - ``LATE``
     - the request's frame has passed, or a row that the track needs was overwritten before the
       track ended
     - lost
   * - 6
     - ``MISSING_ROW``
     - a row that the track needs was never written for its frame
     - lost
   * - 7
     - ``DUPLICATE``
     - a request for a track that is already waiting or running
     - unchanged
   * - 8
     - ``NEW_TRACK``
     - the position was recorded as the track's start
     - the given position
   * - 9
     - ``NO_HISTORY``
     - the table holds no position of the track for frame f − 1
     - lost
   * - 10
     - ``INVALID``
     - a request of the reserved kind
     - unchanged

``LATE`` is the only status that depends on when a track runs. Every other status, and every
position and iteration count, is a function of the images, the request and the configuration alone,
as the reference model computes it. A test compares everything bit for bit, and for a ``LATE``
result only the fields of the request.

Order and shared resources
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two requests for one track ID while the first waits or runs
     - the second is answered ``DUPLICATE``, and the first goes on
   * - a new track request for a track that waits or runs
     - ``DUPLICATE``, and the waiting or running track goes on
   * - requests in any order of rows or IDs
     - order is free. All 512 tracks can wait at once, and any eligible track can start
   * - a request whose rows have already been overwritten
     - ``LATE`` once it is judged, without tracking
   * - a configuration request while tracks wait or run
     - the configuration waits until they are answered, so every track runs with the
       configuration in force when it was requested
   * - results
     - returned in the order in which tracks end, which is free. Answers decided at acceptance
       can overtake running tracks
   * - results under back-pressure
     - nothing is lost. Tracks that end wait for the result port, and ``req_ready`` falls once
       the result queue is full. A track counts as answered once it ends, even while its result
       waits for the port. A new request for it is judged against the table as the track left it
   * - the bank ports between the fetch, the template unit and the band writer
     - inside the block, and not visible at the ports, except that throughput follows
       the plan, section Throughput

Resets
------

``rst_n`` is asserted asynchronously, at any time, and clears both clock domains at once. It is
released through a synchronizer in each domain. ``pix_rst_n`` may also fall at any time. It is
sampled in the pixel domain through a two-flop synchronizer, for its assertion as well as its
release, so it acts from the second rising edge of ``pix_clk`` after it falls, and it resets nothing
in the ``clk`` domain. ``pix_clk`` must run while a reset is low for its minimum time, and both
clocks must run while a reset is released.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - reset
     - minimum low time
     - effect
   * - ``rst_n``
     - 4 ``pix_clk`` periods (148.2 ns)
     - clears the whole block. Every waiting and running track is lost with no result, and the
       configuration returns to its reset values. After release the track table is cleared,
       which takes 1,040 ``clk`` cycles, with ``req_ready`` low. ``res_valid`` is low from the
       assertion on. Sensor and replay data are dropped until a frame is taken after the release
       (see below). Frames count from 0 again
   * - ``pix_rst_n``
     - 4 ``pix_clk`` periods (148.2 ns)
     - clears the pixel input registers from the second rising edge of ``pix_clk`` after the
       assertion. Words that the pixel side took before that reach the core. Sensor and replay data
       are then dropped until a frame is taken after the release (see below). The track table, the
       configuration, the frame count and every track are kept. Rows that were cut short are never
       complete, so tracks that need them wait and are answered ``LATE`` once their frame has
       passed, or ``MISSING_ROW`` if a later row of that band completes in the same frame. A running
       track whose rows are all written ends normally
   * - both
     - 4 ``pix_clk`` periods
     - as ``rst_n``

The minimum covers the two ``pix_clk`` edges of the pixel domain's synchronizer and a margin of two
more. The pixel side takes its first sample on the third rising edge of ``pix_clk`` after the
release. A frame is taken only if its ``sen_fval`` or ``rpl_fval`` is low on that edge or a later
one before it rises. A sensor frame that rises earlier is dropped whole and is not counted. After
``pix_rst_n`` alone, the block's frame count then stays one behind the sensor's. ``req_ready`` stays
low in the first cycle after a reset ends. A request held on the port then is taken once the table
is clear.

With ``test_mode`` high, the synchronizers are bypassed and both domains take their resets straight
from the pins, so that the scan test controls them.
