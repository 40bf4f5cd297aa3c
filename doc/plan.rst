Rybnikon-TRK plan
=================

Rybnikon-TRK is the sparse feature tracker of the visual-inertial odometry chip. It keeps a rolling
band of a three-level image pyramid of the current and the previous frame in eight SRAM banks, and
runs a pyramidal Lucas-Kanade tracker on 8 x 8 windows for each track that the fusion processor
requests. A forward pass tracks the feature from the previous frame into the current one, coarse to
fine, and a backward pass tracks the result back. The block is one flat level, ``rybnikon_trk``, on
IHP SG13G2 at 108 MHz. The ports, formats and statuses are in the Rybnikon-TRK interface document.
This plan defines the function exactly, derives the sizes and margins, and gives the floorplan and
clocking.

Tracking function
-----------------

Every quantity below is an integer. ``>>`` is an arithmetic shift right (a floor division by a
power of two, also for negative values), and ``sat(v, n)`` clamps v to the n-bit two's complement
range. The reference model (``model/trk_model.py``) implements this section, and the RTL must give
the same bits.

Pyramid
~~~~~~~

Level 0 is the 640 x 480 image. Level L+1 (320 x 240, then 160 x 120) is the [1 2 1] filter of
level L in both directions, taken at even positions, with edge pixels repeated::

    h(r, x)     = P(r, max(2x-1, 0)) + 2 P(r, 2x) + P(r, 2x+1)
    P'(x, y)    = (h(max(2y-1, 0), x) + 2 h(2y, x) + h(2y+1, x) + 8) >> 4

Row y of level L+1 therefore needs rows 2y − 1 to 2y + 1 of level L, and level-2 row R is complete
once sensor line 4R + 3 has arrived. The frame buffer replays the previous frame's pyramid, made
the same way.

Positions and windows
~~~~~~~~~~~~~~~~~~~~~

A position is a pair (x, y) in 1/64 pixel of its level. Position p at level 0 becomes
``p >> L`` at level L. A window of n x n samples around p starts at q = p − 32 (n − 1), with
integer part ``b = q >> 6`` and fraction ``f = q & 63`` in each axis, and reads source pixels b to
b + n. The template is a 10 x 10 window (an 11 x 11 source, q = p − 288) and the fetch an 8 x 8
window (a 9 x 9 source, q = p − 224). The template's inner 8 x 8 samples lie exactly on the fetch
samples of the same position.

Every sample is a bilinear interpolation with rounding::

    B(bx+i, by+j) = ((64-fy) ((64-fx) I[y][x] + fx I[y][x+1])
                     + fy ((64-fx) I[y+1][x] + fx I[y+1][x+1]) + 128) >> 8

with x = bx + i and y = by + j. Samples are 12-bit (8 integer and 4 fraction bits, at most 4080).

A window is checked before it is used, first against the vertical range and then against the
image:

- ``OUT_OF_BAND`` if p_y lies outside the track's range at that level, [m − H_L, m + H_L] with
  m = c >> L, where c = (u_y + v_y) >> 1 is the midpoint of the previous and predicted rows
  and H = (192, 96, 48) for levels 0, 1 and 2 (3 level-0 rows each);
- ``BORDER`` if b_x < 0, b_y < 0, b_x + n > W_L − 1 or b_y + n > H_L − 1, with n = 10 for a
  template and 8 for a fetch, and W_L x H_L the level's size.

Template and normal matrix
~~~~~~~~~~~~~~~~~~~~~~~~~~

The template T[j][i], i and j from 0 to 9, is taken from the template image at the template
position. For the inner points (i, j from 1 to 8)::

    t(i, j)  = T[j][i]
    gx(i, j) = T[j][i+1] - T[j][i-1]
    gy(i, j) = T[j+1][i] - T[j-1][i]

so gradients are 13-bit signed values, twice the central difference. The normal matrix sums over
the 64 inner points::

    Gxx = sum gx^2      Gyy = sum gy^2      Gxy = sum gx gy

Gxx and Gyy fit 30 bits and Gxy 31 bits signed.

Solve set-up, once a level
~~~~~~~~~~~~~~~~~~~~~~~~~~

G is brought to 16 bits by a common shift, the determinant is normalized, and its reciprocal is
formed once by radix-2 SRT division (see Reciprocal)::

    s   = max(0, bitlen(max(Gxx, Gyy)) - 15)
    gxx = Gxx >> s      gyy = Gyy >> s      gxy = Gxy >> s
    det = gxx gyy - gxy^2
    LOW_TEXTURE if det < max(1, texture threshold)
    k   = bitlen(det)                      (1 to 30)
    d   = (det << (32 - k)) >> 16          (2^15 <= d < 2^16)
    R   = floor(2^31 / d)                  (2^15 < R <= 2^16)

bitlen(v) is the number of bits of v without leading zeros (bitlen(0) = 0).

Iteration
~~~~~~~~~

The fetch samples S[j][i], i and j from 0 to 7, are taken from the search image at the current
position p. With e = S[j][i] − t(i+1, j+1)::

    bx = sum e gx(i+1, j+1)     by = sum e gy(i+1, j+1)        (31-bit signed)
    bx' = bx >> s               by' = by >> s
    nx = gyy bx' - gxy by'      ny = gxx by' - gxy bx'
    tx = sat(nx << (12 - k), 20) if k <= 12, else sat(nx >> (k - 12), 20)     (ty alike)
    dx = min(255, max(-255, (tx R) >> 20))                                  (dy alike)
    p  = p - (dx, dy)

This is delta = 128 G^-1 b in 1/64 pixel, since gx and e carry the factors 2 and 16 of their
formats. The level ends when \|dx\| and \|dy\| are both below the convergence threshold, or when the
level's iteration count reaches the limit. A threshold of 0 therefore runs every level to its
limit.

Pass
~~~~

A pass tracks from a template image to a search image, with a template position t0 and a start
position s0 at level 0::

    for L = 2, 1, 0:
        t = t0 >> L
        p = s0 >> 2                      if L = 2
            t + 2 (p - t_prev)           otherwise
        check the template window at t;  build T, G;  LOW_TEXTURE test
        check the fetch window at p
        repeat:
            iterate;  count it
            if converged or the level's count = limit: leave the level
            check the fetch window at p
        t_prev = t

The pass ends at the level-0 position p, or with the first failing check.

Track
~~~~~

With u the previous position from the table and v the prediction, the forward pass runs from the
previous image (template, t0 = u) into the current image (search, s0 = v) and ends at w. The
backward pass runs from the current image (t0 = w) into the previous one, starting at
s0 = w − v + u, so that it starts from the prediction mirrored, and ends at u'. The track is
``FB_REJECT`` if \|u'_x − u_x\| or \|u'_y − u_y\| exceeds the rejection distance, and ``OK``
otherwise. Both report w. A failing check in either pass gives its status.

Reciprocal
~~~~~~~~~~

The reciprocal uses radix-2 SRT division as the Slovak thesis on the SRT division integrator
describes it (section 3.3): the divisor is normalized into [1/2, 1), the quotient digits −1, 0 and
1 are chosen from the top bits of the partial remainder alone, and the on-the-fly conversion of
section 3.3.2 builds Q and QM so that no carry-propagate step follows. Dividing 1/2 by d/2^16
gives 17 quotient bits, and a last step that subtracts one unit when the final remainder is
negative gives exactly floor(2^31 / d). Only this value is visible, so the model computes the
floor directly.

The solve divides once a level and multiplies in each iteration. The range scaling before the
division (the shift s, and the normalization of det by k) follows the remedy of the Czech thesis on
modern Taylor series processors (section 5.9), which scales values into the fixed-point range
before computing and scales the result back afterwards.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - module
     - job
   * - ``trk_pixel_in``
     - pixel-domain input registers, frame and row framing, write side of the two FIFOs
   * - ``trk_pyramid``
     - level-1 and level-2 filters of the current frame, with line buffers ``u_line_buf0``
       (512 x 32) and ``u_line_buf1`` (256 x 32)
   * - ``trk_band_writer``
     - packs eight pixels a word for the six bands, queues the writes per bank pair, and keeps
       each band's frame, newest row, lowest intact row and row-presence map
   * - ``trk_fetch``
     - the eight bank ports and their arbitration, the pair channels (read registers and byte
       aligners), the track contexts, the fetch-and-update datapath and the next fetch address
   * - ``trk_template``
     - the 10 x 10 template from aligned source rows, the gradients and G, and the template slots
   * - ``trk_solve``
     - the set-up of each level (shift, determinant, SRT reciprocal) and the per-iteration
       multiply that gives (dx, dy)
   * - ``trk_sequencer``
     - request parsing, configuration, the track table ``u_track_table``, the 512 waiting
       tracks, eligibility, the start of both passes, the rejection test and the result queue

The wrappers ``trk_sram_1024x64``, ``trk_sram_512x32``, ``trk_sram_256x32``, ``trk_clock_gate``,
``trk_sync``, ``trk_reset_sync``, ``trk_reset_sample`` and ``trk_async_fifo`` hold every macro, kit
cell and synchronizer. Only ``trk_pixel_in`` and the write side of the FIFOs run on ``pix_clk``.

Unit interfaces
~~~~~~~~~~~~~~~

All of these run on ``clk`` unless named, with the synchronized core reset ``rst_n`` (active low,
asynchronous assertion). A stream is valid/ready, and a word moves in a cycle with both high.
Buses of several lanes are packed with lane 0 in the low bits.

.. list-table:: ``trk_pixel_in``
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - meaning
   * - ``pix_clk``, ``pix_rst_n``
     - in
     - pixel clock and the reset of the input registers and framing (``pix_rst_n`` sampled on
       ``pix_clk`` for assertion and release, or ``rst_n`` at once)
   * - ``wr_rst_n``
     - in
     - write-side reset of both FIFOs (``rst_n``, released on ``pix_clk``)
   * - ``rd_rst_n``
     - in
     - read-side reset of both FIFOs (the core reset)
   * - ``sen_*``, ``rpl_*``
     - in
     - the pins
   * - ``sv_valid``, ``sv_ready``, ``sv_entry[9:0]``
     - out, in, out
     - sensor entries: bit 9 frame start, bit 8 line start, bits 7:0 pixel
   * - ``rv_valid``, ``rv_ready``, ``rv_entry[19:0]``
     - out, in, out
     - replay entries: bit 19 frame start, bit 18 row start (the header beat), bits 17:16
       level, bits 15:0 data

After its reset the pixel side waits for each ``fval`` to be low before it takes a frame. The first
pixel after a rise of ``sen_fval`` carries frame start, the first of each line line start. The
first header after a rise of ``rpl_fval`` carries frame start.

.. list-table:: ``trk_pyramid``
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - meaning
   * - ``sv_*``
     - in
     - sensor entries
   * - ``lb0_*``, ``lb1_*``
     - out, in
     - ``men``, ``wen``, ``ren``, ``addr``, ``din``, ``dout`` of the two line buffers
   * - ``pv_valid``, ``pv_ready``
     - out, in
     - current-frame pixels of all three levels, one stream
   * - ``pv_level[1:0]``, ``pv_row[8:0]``, ``pv_x[9:0]``, ``pv_data[7:0]``
     - out
     - the pixel and its place
   * - ``pv_frame_start``
     - out
     - with level-0 pixel (0, 0) of a frame

Pixels of one level and row come in increasing x.

.. list-table:: ``trk_band_writer``
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - meaning
   * - ``pv_*``
     - in
     - current-frame pixels
   * - ``rv_*``
     - in
     - replay entries
   * - ``wr_valid[3:0]``, ``wr_ready[3:0]``
     - out, in
     - a bank write request for each pair
   * - ``wr_odd[3:0]``, ``wr_addr[39:0]``, ``wr_data[255:0]``
     - out
     - bank parity, address and word of each pair's request
   * - ``wr_urgent[3:0]``
     - out
     - the pair's queue has passed its watermark, so the fetch must give the write its bank
   * - ``frame_count[3:0]``, ``frame_seen``
     - out
     - number of the newest started sensor frame, and whether one has started since reset
   * - ``q_valid``, ``q_frame[3:0]``, ``q_c[15:0]``
     - in
     - eligibility query for a track of frame ``q_frame`` with midpoint ``q_c``
   * - ``r_valid``, ``r_verdict[1:0]``
     - out
     - two cycles after the query: 0 eligible, 1 wait, 2 late, 3 missing row
   * - ``r_settling``
     - out
     - with a wait, every waiting band has the track's rows and is only completing a row or
       moving its map (P = 3 only, 0 at P = 2)

The band writer tags a band with a new frame at the first word of that frame. A replay frame takes
the ``frame_count`` in force at its frame-start entry.

.. list-table:: ``trk_fetch``
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - meaning
   * - ``scan_en``
     - in
     - test enable of the clock gates
   * - ``cfg_limit[3:0]``, ``cfg_eps[7:0]``, ``cfg_texture[23:0]``
     - in
     - configuration (limit already 1 to 10); static while tracks run
   * - ``job_valid``, ``job_ready``
     - in, out
     - a pass to run; ready when a context is free
   * - ``job_slot[2:0]``, ``job_pass``
     - in
     - the sequencer's slot, and 0 forward or 1 backward
   * - ``job_t0x``, ``job_t0y``, ``job_s0x``, ``job_s0y`` (18 bits signed)
     - in
     - template and start positions at level 0
   * - ``job_c[15:0]``
     - in
     - midpoint row c of the range check
   * - ``done_valid``, ``done_ready``
     - out, in
     - a pass has ended
   * - ``done_slot[2:0]``, ``done_status[3:0]``
     - out
     - slot, and ``OK``, ``LOW_TEXTURE``, ``BORDER`` or ``OUT_OF_BAND``
   * - ``done_x``, ``done_y`` (18 bits signed), ``done_iters[5:0]``
     - out
     - final position and the pass's iterations
   * - ``bank_men[7:0]``, ``bank_wen[7:0]``, ``bank_ren[7:0]``
     - out
     - bank controls, straight from registers
   * - ``bank_addr[79:0]``, ``bank_din[511:0]``
     - out
     - bank addresses and write data, straight from registers
   * - ``bank_dout[511:0]``
     - in
     - bank read data, straight into registers
   * - ``wr_*``
     - in, out
     - the band writer's requests

A forward pass takes its templates from the previous-frame bands and searches the current-frame
bands, and a backward pass the reverse. ``trk_fetch`` holds ``trk_template`` and ``trk_solve``.

.. list-table:: ``trk_solve``
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - meaning
   * - ``cfg_texture[23:0]``
     - in
     - texture threshold
   * - ``su_valid``, ``su_ready``, ``su_ctx[2:0]``, ``su_level[1:0]``
     - in, out, in
     - a level set-up for a context
   * - ``su_gxx[29:0]``, ``su_gyy[29:0]``, ``su_gxy[30:0]``
     - in
     - G (Gxy signed)
   * - ``sd_valid``, ``sd_ctx[2:0]``, ``sd_level[1:0]``, ``sd_low_texture``
     - out
     - set-up done. The parameters stay stored for that context and level
   * - ``it_valid``, ``it_ctx[2:0]``, ``it_level[1:0]``, ``it_bx[30:0]``, ``it_by[30:0]``
     - in
     - one iteration's b, at most one a cycle
   * - ``dl_valid``, ``dl_dx[8:0]``, ``dl_dy[8:0]``
     - out
     - (dx, dy), exactly two cycles after ``it_valid``

.. list-table:: ``trk_sequencer``
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - meaning
   * - ``req_*``, ``res_*``
     - in, out
     - the request and result pins
   * - ``tt_men``, ``tt_wen``, ``tt_ren``, ``tt_addr[9:0]``, ``tt_din[63:0]``, ``tt_dout[63:0]``
     - out, in
     - track table port
   * - ``frame_count``, ``frame_seen``, ``q_*``, ``r_*``
     - in, out
     - the band writer's frame and eligibility
   * - ``cfg_*``, ``job_*``, ``done_*``
     - out, in
     - the engine in ``trk_fetch``

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_bank_0`` to ``u_bank_7``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - bank 2k + e holds the rows r with r mod 4 = k, words with parity e
   * - ``u_track_table``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - word 2 ID + (f mod 2): the track's entry for the last frame f of that parity
   * - ``u_line_buf0``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - partial vertical sums of the level-1 filter, one a level-1 column
   * - ``u_line_buf1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - partial vertical sums of the level-2 filter

A_DLY is tied high and the BIST inputs are tied off. The banks read in 7.3 ns at the slow corner,
so read data goes straight into a register beside the macro.

Band division
~~~~~~~~~~~~~

A word holds eight pixels, pixel x in bits 8 (x mod 8) + 7 to 8 (x mod 8). Row r of a band lives in
the pair r mod 4, its even words in the even bank and odd words in the odd bank, at::

    address = base + ((r >> 2) mod rows_per_bank) x words + (x >> 4)

.. list-table::
   :header-rows: 1

   * - band
     - rows
     - rows a bank
     - words a row a bank
     - base
     - words a bank
   * - current level 0
     - 44
     - 11
     - 40
     - 0
     - 440
   * - current level 1
     - 28
     - 7
     - 20
     - 440
     - 140
   * - current level 2
     - 16
     - 4
     - 10
     - 580
     - 40
   * - previous level 0
     - 24
     - 6
     - 40
     - 620
     - 240
   * - previous level 1
     - 20
     - 5
     - 20
     - 860
     - 100
   * - previous level 2
     - 16
     - 4
     - 10
     - 960
     - 40

This uses 1,000 of the 1,024 words. Row r's slot is overwritten from the first word of row r + N, N
being the band's rows.

Track table
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - x (1/64 pixel): the tracked position, or the prediction while waiting
   * - 31:16
     - y
   * - 35:32
     - frame
   * - 37:36
     - state: 0 empty, 1 waiting, 2 tracked, 3 lost
   * - 53:38
     - midpoint row c, while waiting
   * - 54
     - late: a waiting entry whose frame has passed, set by the scrub
   * - 63:55
     - zero

After the core reset the sequencer writes every word empty (1,024 cycles and a few of pipeline),
because the SRAM powers up with random contents. A flop array of 512 waiting bits marks the
waiting tracks.

Each track has two words, one for each frame parity. A track request reads the word of frame f and
then the word of frame f − 1, and the answer is decided one cycle after the second read lands, so
the parse takes six cycles. The f − 1 word is history only if it is tracked and holds that frame
number. The f word is written for a new track, for a request that waits, and for an answer decided
at acceptance only if it holds frame f, which it then marks lost.

A 4-bit frame number repeats every 16 frames, so entries must not outlive their frame. With newest
frame F, a tracked entry is only written with a frame number n for which (n − F) mod 16 is 15 or 0
to 7, and n is dead once that distance is 8 to 14. A new track for a frame 8 to 14 behind, or a
track that ends after its frame has died, writes its word lost. After every frame start a scrub pass
reads all 1,024 words in the sequencer's idle cycles, one word at a time. It writes empty each
tracked entry whose number is dead. A track whose entry is still waiting for a passed frame
(distance 8 to 15) and which is not running is answered ``LATE`` by the scrub, as the scan would
answer it, and its entry is written lost. If the result queue is full at that point, the entry is
only written back with its late bit set, and the scan or a later pass answers it, so it never reads
as waiting for a frame to come. The scan alone does not suffice: at the closest frame spacing urgent
passes hold it most of the time, and a round of it over 400 waiting tracks then spans more than
eight frames. A scrub write is dropped if another write reaches the word after the scrub's read. A
frame start during a pass queues one more pass and makes the running one urgent, which holds new
requests and scans until it ends. An urgent pass takes at most 5,200 cycles, with or without its
writes. An entry of frame g dies at frame g + 2, and the scrub must see it before frame g + 9, from
which its number reads as a frame to come. A waiting entry of frame g passes at frame g + 1 and must
be answered or marked before the same frame g + 9, a window one frame longer. The worst case is a
pass that is running when the entry dies: it turns urgent and ends within 5,200 cycles, and the next
pass, urgent from the first frame start after it begins, must end before frame g + 9. That holds
when frames start at least a third of 5,200 cycles apart, 1,734 cycles or 434 ``pix_clk`` periods,
which the interface rounds up to 500 ``pix_clk`` periods. Standard frames start 450,450 periods
apart.

Eligibility
~~~~~~~~~~~

At level L a track may read rows lo_L to hi_L of both frames::

    m    = c >> L
    lo_L = max(0,       (m - H_L - 288) >> 6)
    hi_L = min(H_L' - 1, ((m + H_L - 288) >> 6) + 10)

where H_L' is the level's height. Every template and fetch window of both passes lies in these
rows, because its position passed the range check. The band writer keeps, for each of the six
bands, the frame it holds, its newest complete row, its lowest intact row and a map of which of the
rows below the newest are complete. A waiting track of frame f is judged against each band in turn:

- ``LATE`` if the band holds a later frame than f, or holds f with its lowest intact row above lo;
- ``MISSING_ROW`` if it holds f and a row from lo to hi that lies below the band's newest row is
  absent;
- wait if it holds an earlier frame, or its newest row is below hi;

and starts when every band allows it. ``LATE`` wins over ``MISSING_ROW``, and both over waiting. A
track still waiting when frame f + 1 starts is answered ``LATE``. When a track ends, the same test
is made again, and any result other than ``DUPLICATE`` is replaced by ``LATE`` if a band has moved
to a later frame or lost a row from lo on, since the data that it read can no longer be trusted.

Replay schedule and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A current row is available from the line after its last sensor line (r, 2r + 1 or 4r + 3), and a
replay row from the line after 2^L r + D_L. A slot is overwritten from the line in which the row N
later begins. For each track, the window from the line at which its last row is available to the
line at which its first slot can be overwritten is at least 6 lines of 3,432 cycles, over every
midpoint from row 40 to 440 (``model/band_budget.py``, which also prints the band that binds). The
bottom rows are released in the blanking, when the replay's last rows arrive at line 500, and have
until the replay of the next frame begins (line 529) before their previous level-2 band moves on.
Near the top of the image, rows clip at 0 and the window is longer.

Pipeline and throughput
-----------------------

A read cycle fetches up to four source rows, one for each residue, two adjacent words of each. Each
pair aligns its 128 bits to the 9 pixels of a fetch row or the 11 of a template row before the data
leaves the pair channel. An 11-pixel row at byte offset 6 or 7 spans three words, two of them in one
bank, and is read in two cycles. With P patch rows a cycle, an iteration takes ceil(8 / P) read
cycles. The fetch keeps the last source row of a cycle, so at P = 2 it reads three rows in the first
cycle of an iteration and two in each later one. Each residue is then free at least once an
iteration, and the template unit and the band writer use the free ones. At P = 3 an iteration reads
nine rows in three cycles, and rows 0, 4 and 8 share one pair, which would be busy in every cycle
and starve the template reads that need it. Each context at P = 3 therefore keeps row 8 of its
window with the window's origin and level. While these stay the same from one iteration to the next,
the last read cycle reads only row 7 and leaves row 8's pair free. A new job clears the copy. A band
write that has waited past the watermark of its pair's queue takes its bank and stalls the fetch for
one cycle.

The loop from an iteration's last read to the next one's first read is 12 cycles, counted after
the SRAM samples the last read address:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 1
     - read data registered beside the bank
   * - 2
     - byte alignment in the pair channel
   * - 3
     - transport to the centre and row rotation
   * - 4
     - horizontal interpolation
   * - 5
     - vertical interpolation and error
   * - 6
     - gradient products
   * - 7
     - adder trees and accumulation of b
   * - 8
     - shift by s and adjugate products (solve)
   * - 9
     - normalization and multiply by R (solve)
   * - 10
     - position update, convergence, range and border checks
   * - 11
     - window origin to rows, words and byte offsets, bank address mapping registered at the pins
   * - 12
     - SRAM samples the next iteration's first address

At P = 2 a context issues four read cycles and its next first read comes 12 cycles after its last,
so it repeats every 15 cycles, and four contexts fill the fetch. A context that changes level or
pass waits for its template, G and reciprocal, about 40 cycles for the backward pass's first level,
whose template position is known only when the forward pass ends. On the worst burst, where set-ups
queue behind each other, one takes 55 to 60 cycles from template dispatch at P = 2 and 60 to 64 at
P = 3. Six contexts (seven at P = 3) cover the loop and one such wait. The template unit builds the
next level's template while a context iterates, in a template slot of its own, so there are two
slots more than contexts (eight) at P = 2. At P = 3 levels end often enough that a second context
would wait for its next template, so there are three more (ten). The sequencer's scan goes round
all waiting IDs after a wait verdict. At P = 3, when the band writer flags the wait as settling, the
scan stays on the same ID instead, since otherwise a track told to wait for a completing row loses
a round of up to 8 cycles for each other waiting track (about 500 cycles with the next burst's 64
tracks waiting).

Worst burst
~~~~~~~~~~~

64 tracks on one line, each at its limit of 10 iterations at every level of both passes, need
64 x 60 x 4 = 15,360 fetch cycles at P = 2. In the six-line window about 1,680 band writes fall, and
if each stalled the fetch for a cycle the total would be 17,040 cycles. Template reads use free
residues and do not stall the fetch. The window holds 6 x 3,432 = 20,592 cycles, a margin of 21 %
over that bound. P = 1 would need 30,720 cycles, more than any band division of these memories
allows, so P = 1 is not accepted. At P = 3 the burst needs 64 x 60 x 3 = 11,520 fetch cycles. The
dense workload of the testbench measures this case twice, on rows 40 and 72, with tracks at the
left and right edges, and fails a burst whose rate over whole groups of results exceeds ceil(8 / P)
by more than the 8.2 % of band writes (4.33 cycles an iteration at P = 2, 3.24 at P = 3). It reads
4.14 and 4.12 at P = 2, and 3.12 and 3.14 at P = 3 (``make throughput``).

Set-up rate
~~~~~~~~~~~

At full rate the fetch ends an iteration every 4 cycles. With tracks converging in one or two
iterations a level, a level then ends every 4 to 8 cycles and each needs a template, G and a
reciprocal. The template unit reads a template in 6 to 12 cycles of free residues and sums G at
8 points a cycle. ``trk_solve`` has three iterative SRT dividers of 18 cycles each, one set-up
every 6 cycles together. Short convergence is therefore limited by the set-up path to about one
level every 8 to 12 cycles, which is why the testbench's short-convergence run prints the mean
cycles per iteration beside the forced-limit workload.

Fixed-point widths
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - value
     - width
   * - pixel, sample, template
     - 8, 12, 12 bits
   * - gradient, error
     - 13 bits signed
   * - product, G entries, b
     - 26, 30, 31 bits
   * - gxx, gyy, gxy
     - 15, 15, 16 bits
   * - det, R, k, s
     - 31, 17, 5, 5 bits
   * - n, t, d
     - 48, 20, 9 bits signed
   * - position
     - 18 bits signed (level 0 range 0 to 40,959 by 0 to 30,719)

Size and P
----------

The first estimate was about 100,000 cells. The first full synthesis at P = 2 gave 184,487
cells, and the RTL of layout K gives 192,348 (26,828 registers and 80 clock gates).
The unit counts below come from synthesizing each unit alone with Yosys, so they are estimates
that do not add up exactly to the whole.

.. list-table::
   :header-rows: 1

   * - unit
     - first estimate
     - unit synthesis
   * - fetch-and-update datapath and contexts
     - 40,000
     - 70,000
   * - pair channels (four)
     - (in the datapath)
     - 5,400
   * - template slots (eight, 96 samples of 12 bits each)
     - 14,000
     - 23,300
   * - template unit
     - 15,000
     - 34,600
   * - solve unit
     - 7,000
     - 23,300
   * - track sequencer
     - 8,000
     - 11,600
   * - pyramid builder, band writer, pixel input and crossings
     - 8,000
     - 15,000

The excess lies mostly in the 32 products of the fetch (13 x 13 bits), the template's G products and
the four 16 x 31 adjugate products of the solve, which run one iteration a cycle so that the loop
stays at 12 cycles. P is a parameter of ``rybnikon_trk`` (2 or 3). At P = 3 synthesis gives 227,416
cells (RTL of layout K), so P = 2, the nearer to the estimate, is the chosen value, and the planned
size is corrected to about 190,000 cells rather than the function cut. The run records give the
counts (section First full synthesis and placement).

Clocks, resets and test
-----------------------

``clk`` enters at the southwest corner. A buffered trunk on Metal4 and Metal5 runs east along a
corridor of 50 um kept free of macros at the south edge and up a spine in the centre column to just
below the middle of the core, one ``sg13g2_buf_16`` every 1,000 um (four in all). At the slow
corner it reaches the middle in about 0.85 ns on the routed layout, close to what a repeated Metal4
line over 3 mm can do.

From the trunk's end a distribution of our own, in the form of an H-tree, spreads the clock over
the core. The first level halves the core in x and the second in y, so that the long first branches
(990 and 550 um) get a buffer each. Each of the next three levels cuts every region into four,
which gives 16 x 16 tap regions of 247 x 136 um. Every level is a ``sg13g2_buf_16`` at the middle of
its region, or at the centre of the region's sinks where the middle falls on a macro, and a region
without sinks gets no buffer. The trunk and every net of the distribution carry a non-default rule
of double width and double spacing on Metal4 and Metal5, to halve their resistance. Where the
router then reaches a pin through more than a short Metal3 jog, the trunk ECO routes that net again
with default widths and moves the cell with that pin. Its last round moves the cell along its row
until the pin lies under a free Metal4 track over the nearest other pin of the net, so that the two
join by a straight Metal4 run. Each tap region
has up to two taps: one drives the region's free-running registers, the other the region's copies
of the template row gates. The tree builder works only below the taps, and balances only within the
tree of one tap.

The 80 template row gates each gate a row of about 120 registers, and the placer spreads a row over
most of the core, because the registers of one bit position in all 80 rows share the write bus and
the read multiplexer. Each row gate is therefore copied once for each group of at most eight of its
registers that lie in one tap region, and the copy is placed at the group's centre and drives it
without a tree. ``sg13g2_slgcp_1``, the kit's only clock gate cell, is too weak to give the 150 ps
edge that sign-off allows at the typical corner to more than one register over such a group, so a
copy that drives more than one register does so through a ``sg13g2_buf_8`` beside it. The original gate serves the first group, so its name stays in the netlist. This
gives about 2,600 gate copies. The gate tap of a dense region then drives up to about 240 copies, so
its tree is three or four levels deep, and the gated registers are the latest sinks. A balance step
at global route evens the taps out: from the estimated arrivals, each tap whose earliest register
lies more than 0.30 ns before the latest register of the whole clock gets a chain of
``sg13g2_buf_4`` ahead of it, one for each 0.13 ns (what a routed pad buffer takes at the slow
corner), but never so many that its own latest register passes the latest of all. The balance is
done before the stage's setup and hold repair, which then works on the padded tree.

The SRAM clock pins hang on the tree below a register tap, two levels above the nearest register
leaf, each through a buffer beside its pin, because a read takes 7.7 ns of the period at the slow
corner and the capturing registers need the SRAM's edge before their own. The balance step leaves
them out of its count, so that they move with their tap and keep their lead. Insertion delay is at most 3.0 ns and core skew at most 0.6 ns over
the registers and the SRAM clock pins, both measured by ``scripts/check_clock.tcl`` on the routed
database at every corner. ``pix_clk`` has a small tree in the west region.

An SRAM whose tap is early can lead the latest registers by more than the skew limit. The ECO on the
routed database therefore measures every sink at the slow corner on the flow's own extraction, with
the capacitance scaled by 1.12 as sign-off scales it and without the derates, as the clock script
measures. Every sink more than 0.55 ns ahead of the latest sink of its clock gets a delay cell, the
one of ``sg13g2_buf_1``, ``sg13g2_buf_2`` and the three ``sg13g2_dlygate4sd*_1`` cells with the
least delay that closes the gap. Its delay must also leave the sink's launched paths their setup
margin (0.15 ns) and its captured paths their hold margin (0.08 ns) at the fast corner. At an SRAM
the cell goes on the input of the buffer beside the pin, so the edge at the pin stays as sharp as
before, and it is placed in the row above or below that buffer with its output right over the
buffer's input, so that the net between them runs straight on Metal4. The 0.05 ns left to the limit
covers the new cells' routes and sign-off's extraction, which reads a few ps above the flow's. The
ECO is meant for a few stray sinks. It gives cells to the 16 earliest at most, and more sinks ahead
of the window call for a change of the tree instead.

``rst_n`` is asserted asynchronously in both domains and released by ``trk_reset_sync`` (two flops)
in each. ``pix_rst_n`` goes through ``trk_reset_sample``, two flops on ``pix_clk`` that take its
assertion as well as its release, and it clears only the input registers and the framing. The FIFO
pointers and words are cleared by the core reset alone, so a pixel reset never moves a pointer that
the other side samples, and no register in the ``clk`` domain sees it except through the FIFO. The
FIFOs carry Gray-coded pointers through two-flop ``trk_sync`` cells. The sensor FIFO holds 16
entries of 10 bits (frame start, line start, pixel) and the replay FIFO 16 entries of 20 bits (frame
start, row start, level, data). The core reads at most one entry a cycle from each, four times the
pixel rate.

Scan is full and mux-D. Flops are swapped to scan flops after the floorplan and stitched by location
after the first global placement, into 15 chains on ``clk`` and one on ``pix_clk``, so that no
chain changes clock and no lockup latch is needed. No chain ends on the first stage of a
synchronizer. Clock gates are sg13g2_slgcp_1 behind ``trk_clock_gate``, with the test enable
driven by ``scan_en``. In the functional mode ``scan_en`` and ``test_mode`` are held at 0 by case
analysis. In the ``shift`` mode both clocks run at 40 ns and both are held by case analysis as well.

Floorplan
---------

::

                 north edge: req_*, res_*
     +---------------+---------------------------+---------------+
     | bank 0 (even) |  sequencer, solve unit,   | bank 2 (even) |
     | pair channel 0|  template unit            | pair channel 1|
     | bank 1 (odd)  |                           | bank 3 (odd)  |
     +---------------+                           +---------------+
     | pyramid, band |  fetch-and-update         | track table   |
     | writer, FIFOs,|  datapath, template       |               |
     | line buffers  |  slots                    |               |
     +---------------+                           +---------------+
     | bank 4 (even) |                           | bank 6 (even) |
     | pair channel 2|                           | pair channel 3|
     | bank 5 (odd)  |                           | bank 7 (odd)  |
     +---------------+---------------------------+---------------+
      clock corridor along the south edge, clk at the southwest corner
      south edge: scan, test and resets       west edge: sen_*, rpl_*, pix_clk

A 1024 x 64 macro is 784.48 um wide and 336.46 um tall, with its pins on its bottom edge. In each
pair the even bank sits above its channel unflipped and the odd bank below it mirrored about the x
axis, so both pin edges face the channel of 150 um. Halos are 10 um on pin edges and 20 um
elsewhere. Only the aligned rows (about 90 bits a pair) cross to the centre, on Metal5 above the
macros. The centre column holds no macro, so it keeps vertical Metal4 routing and the chip's
feed-through tracks.

The outline is sized for 60 % utilization, standard-cell area over the core area less macros and
halos, with the area taken after the scan swap and with the pin-access padding. The core height
follows from the macro stacks and the width from the area. Until RTL freeze the width is sized
again from each netlist, since the RTL still changes. At 191,759 cells the die is 3974.40 x
2203.74 um (8.76 mm2), against the first estimate of about 6 mm2, because the cell count is
nearly twice the estimate.

Power and routing
-----------------

Signals use Metal1 to Metal5. The grid is Metal1 rails, Metal5 horizontal straps and TopMetal1
vertical straps, which are the block's supply pins. Metal5 straps cross the SRAMs' Metal4 supply
pins in a macro grid. TopMetal2 is left to the chip, whose straps feed TopMetal1 at a pitch of
200 um in x and y, and the static IR drop is judged with sources at those crossings. The limit of 3 %
a rail is the block's whole share, as the block sits directly on the chip's grid.

The manufacturability rules are applied by ``flow/rules.tcl`` from the kit's technology LEF.
Clock nets above the leaves are routed on Metal4 and Metal5 only. Cells with five or more signal
pins get one site of padding on each side. Every fourth Metal4 track across the block is blocked for
the chip's feed-throughs, with the grid's via stacks kept off those tracks. Over an SRAM the macro's
own Metal4 pins and obstructions cover 747.04 um of the 784.48 um width of a 1024 x 64 macro and
395.84 um of the 416.64 um of a 512 x 32 or 256 x 32 macro. The rest is gaps of 0.26 um, and a
reserved track that falls in one is free over the whole height of the macro. In the present
floorplan this holds for 5 or 6 of the 408 or 409 reserved tracks over each 1024 x 64 macro and
for 6 of the 217 over each line buffer, 62 crossings in all. The flow blocks these tracks over the
macros as well. Note that a 0.26 um gap cannot hold a 0.20 um wire with the 0.21 um Metal4
spacing, so a legal wire of the block or the chip cannot use such a track anyway.
``scripts/check_rules.tcl`` measures all three rules on the routed database. It counts routed
shapes on the free tracks over the macros as violations, as in the logic area, and reports those
on reserved tracks that a macro covers apart.
