Solver tile
===========

The tile ``rls_tile`` solves the predistortion taps of one DAC lane. The lane has two interleaved phases, and each phase has a 10-tap least-squares problem. The tile runs inverse QR-RLS on both problems, one update of both for every capture word of a frame, and returns the 20 taps after the frame. This chapter defines the arithmetic bit for bit, the schedule of the datapath and the interfaces between the tile's units. The reference model in ``model/`` implements the same arithmetic and runs the schedule cycle by cycle.

Indices are zero-based throughout: phase p is 0 or 1, row i and column j run from 0 to 9, and tap j of phase p has the tap index 10p + j.

Number formats
--------------

Every quantity is a two's complement or unsigned integer, called its raw value, with a fixed scale. Results are rounded half up: a value with k surplus fraction bits becomes (v + 2^(k-1)) >> k, where >> is an arithmetic shift.

.. list-table::
   :header-rows: 1
   :widths: 26 12 14 18 30

   * - quantity
     - bits
     - scale
     - range
     - note
   * - sample x, desired value d
     - 16 signed
     - 2^-15
     - [-1, 1)
     - capture word fields
   * - factor entry L, tap w, ``ctl_init``
     - 20 signed
     - 2^-16
     - [-8, 8)
     - saturating
   * - ``ctl_lambda`` (beta), cosine c, c·beta
     - 20 unsigned
     - 2^-19
     - [0, 2)
     - 1.0 is 0x80000
   * - sine s, s·beta
     - 20 signed
     - 2^-18
     - [-2, 2)
     -
   * - gain element g
     - 24 signed
     - 2^-17
     - [-64, 64)
     - cannot overflow
   * - column product u, projection a
     - 24 and 25 signed
     - 2^-16
     - [-128, 128), [-256, 256)
     - cannot overflow
   * - sum of squares B
     - 44 unsigned
     - 2^-24
     - [1, 2^20)
     -
   * - root mantissa y, root shift E
     - 21 unsigned, 4 unsigned
     - 2^-20
     - (0.5, 1], 0 to 9
     - 1/sqrt(B) = y · 2^-E
   * - a priori error e, scaled error q
     - 24 signed
     - 2^-16
     - [-128, 128)
     - cannot overflow

The forgetting factor lambda is programmed as beta = lambda^(-1/2). A lane with lambda = 1 - 2^-10 uses beta = 0x80100.

Regressors and frames
---------------------

A capture word holds, from the low bits, the phase 0 reference, the phase 1 reference, the phase 0 feedback and the phase 1 feedback. The feedback samples form one interleaved stream s, with s[2n] the phase 0 feedback and s[2n+1] the phase 1 feedback of word n of the frame. The regressor of phase p at word n is

    x_i = s[2n + p - i],  i = 0 ... 9,

so phase 0 reaches back to word n-5 and phase 1 to word n-4. The desired value d is the reference sample of phase p at word n. Words 0 to 4 of a frame only fill the delay line, and words 5 to 255 each give one update of both phases, 251 updates a frame. No regressor spans two frames.

Update
------

Each phase keeps a lower-triangular inverse Cholesky factor L (P = L L^T, 55 entries) and a tap vector w (10 entries). An update with regressor x and desired value d proceeds as follows.

1. Projection: a_j = beta · sum over i >= j of L_ij x_i. The sum u_j is accumulated exactly, rounded to u (2^-16), and a_j = round(beta · u_j).
2. Rotation pairs, for j = 9 down to 0: B_10 = 1, B_j = B_(j+1) + round(a_j^2) (a_j^2 rounded from 2^-32 to 2^-24), 1/sqrt(B_j) = y_j · 2^-E_j, and

   - c_j = sqrt(B_(j+1)) / sqrt(B_j), formed as round(m_(j+1) · y_j · 2^-(E_j - E_(j+1))), where m_j = round(M_j · y_j) is the mantissa of sqrt(B_j) defined below (m_10 = 1, E_10 = 0);
   - s_j = round(a_j · y_j · 2^-E_j);
   - cb_j = min(round(c_j · beta), 0xFFFFF) and sb_j = round(s_j · beta), saturated to 20 bits.

3. Rotations, column by column from j = 9 down to 0, each column in rows i = j ... 9, with g_i = 0 before the entry (i, i):

   - L'_ij = sat(round(cb_j · L_ij - s_j · g_i)), both products at 2^-35 and rounded once to 2^-16;
   - g_i = round(c_j · g_i + sb_j · L_ij), both products at 2^-36 and rounded once to 2^-17.

4. Error and taps: e = round(d - w^T x), with w before the update and the dot product exact; q = round(e · y_0 · 2^-E_0); w'_i = sat(w_i + round(g_i · q)), the product at 2^-33 rounded to 2^-16.

After step 3 the gain vector g equals beta · L a / sqrt(B_0), so g / sqrt(B_0) is the Kalman gain and step 4 is w' = w + k e. The rotation keeps the row norm of (beta L, g), which keeps the magnitude of g below 51, so g needs no saturation. The products of steps 1 and 3 cannot leave their formats either (u stays within 80 and a within 160 in magnitude).

Reciprocal square root
----------------------

The root of B (raw value b, 44 bits, b >= 2^24) is computed from integers alone:

1. Shift: E = (msb(b) - 24) >> 1, where msb is the position of the leading one, and M = b >> (2E + 4), so that M lies in [2^20, 2^22) (a mantissa in [1, 4) at 2^-20).
2. Table: k = M >> 15 lies in 32 ... 127, and y0 = T[k] = round(1024 · sqrt(32 / k)), an 11-bit value at 2^-10. T[32] = 1024.
3. First Newton step: t0 = y0^2, u0 = (M · t0 + 2^19) >> 20, y1 = (y0 · (3 · 2^20 - u0) + 2^10) >> 11.
4. Second Newton step: t1 = (y1^2 + 2^19) >> 20, u1 = (M · t1 + 2^19) >> 20, y = (y1 · (3 · 2^20 - u1) + 2^20) >> 21.
5. Square-root mantissa: m = (M · y + 2^19) >> 20.

The table value is taken at the lower end of its interval, so B = 1 gives y = 1.0 and m = 1.0 exactly, and a muted lane keeps c = 1 and s = 0 exactly. Over all 3 · 2^20 values of M the relative error of y stays below 2.2 · 10^-6, and y never exceeds 1.0 (``make model`` checks both).

Units and interfaces
--------------------

The tile has P = ``ROTATORS`` = 2 rotators. Rotator p rotates the 55 factor entries of phase p, the boundary serves both rotators from one pipeline, and the tap update keeps the taps. The sequencer drives all of them from one schedule. Cycle t below is the slot of an entry: the cycle in which the sequencer presents its read index to the factor file.

Entry index k of the factor file is 55p + i(i+1)/2 + j for the factor entry (i, j) of phase p, and 110 + 10p + j for tap j, which is also the snapshot order. A read index presented in cycle t gives registered data in cycle t+1. A write in cycle t updates the entry at the end of cycle t, and a read in the same cycle returns the old value.

Rotator
~~~~~~~

``rls_rotator`` has the parameter ``PHASE``. It has no stall: every slot enters its pipeline.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - bits
     - function
   * - ``slot_valid``, ``slot_mode``
     - in
     - 1, 2
     - entry issued in cycle t, mode 0 update, 1 read-only pass, 2 regularized start
   * - ``slot_row``, ``slot_column``, ``slot_index``
     - in
     - 4, 4, 8
     - entry (i, j) and its factor file index, in cycle t
   * - ``read_data``
     - in
     - 20
     - factor file read data, cycle t+1
   * - ``coef_valid``, ``coef_phase``
     - in
     - 1, 1
     - rotation pair of the column that starts in this cycle
   * - ``coef_cos_beta``, ``coef_sin``, ``coef_cos``, ``coef_sin_beta``, ``coef_saturated``
     - in
     - 20 each, 1
     - cb_j, s_j, c_j, sb_j, and whether cb_j or sb_j saturated
   * - ``next_sample``
     - in
     - 10 x 16
     - regressor of the next word for this phase, element i at [16i +: 16]
   * - ``init_value``
     - in
     - 20
     - diagonal value of the regularized start
   * - ``write_enable``, ``write_index``, ``write_data``
     - out
     - 1, 8, 20
     - factor file write, cycle t+5
   * - ``saturated``
     - out
     - 1
     - cycle t+5: L' saturated, or the pair used from this diagonal entry on saturated
   * - ``sum_valid``, ``sum_column``, ``sum_value``
     - out
     - 1, 4, 24
     - column product u_j for the next update, cycle t+8 of row 9
   * - ``gain_valid``, ``gain_row``, ``gain_value``
     - out
     - 1, 4, 24
     - final gain element g_i, cycle t+4 of the entry (i, 0)

The rotator latches the pair when ``coef_valid`` is high for its phase, which happens in the slot of each diagonal entry. In a read-only pass it uses cb = 1.0 and s = 0 instead, which reproduces L exactly, and it writes nothing. In a regularized start it writes ``init_value`` to diagonal entries and zero elsewhere, and reports no sums, gains or saturation.

.. list-table:: Rotator pipeline for the entry of slot t
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - operation
   * - t
     - factor file read; gain element g_i selected (zero on the diagonal) and registered
   * - t+1, t+2
     - products cb·L, s·g, c·g and sb·L (two stages)
   * - t+3
     - L' and g_i summed and rounded, g_i registered in ``gain_held``
   * - t+4
     - L' saturated; x_i of the next word selected; g_i written from ``gain_held`` to the rotator's gain register of row i
   * - t+5
     - factor file write; product L'·x_i, first stage
   * - t+6, t+7
     - second stage; accumulation into u_j, restarted on the diagonal
   * - t+8
     - u_j rounded and sent to the boundary after row 9

Boundary
~~~~~~~~

``rls_boundary`` stores the column products of both phases (ten a phase) and turns them into rotation pairs. The sequencer starts column j of phase p exactly 28 cycles before the slot of that column's diagonal entry, and the pair leaves the boundary in that slot. Starts come at most one a cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - bits
     - function
   * - ``beta``
     - in
     - 20
     - beta, constant during a frame
   * - ``sum_valid``, ``sum_column``, ``sum_value``
     - in
     - 2 x (1, 4, 24)
     - column products from rotator 0 and rotator 1
   * - ``start_valid``, ``start_phase``, ``start_column``
     - in
     - 1, 1, 4
     - start of a column in cycle τ
   * - ``coef_valid``, ``coef_phase``, ``coef_column``, ``coef_*``
     - out
     - 
     - rotation pair, cycle τ + 28
   * - ``root_valid``, ``root_phase``, ``root_mantissa``, ``root_shift``
     - out
     - 1, 1, 21, 4
     - y_0 and E_0 of column 0, cycle τ + 22

.. list-table:: Boundary pipeline for a column started in cycle τ
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - operation
   * - τ
     - stored u_j read
   * - τ+1, τ+2
     - a_j = beta · u_j
   * - τ+3, τ+4
     - a_j^2
   * - τ+5
     - B_j accumulated (from 1.0 at column 9)
   * - τ+6, τ+7
     - leading one, shift E, mantissa M
   * - τ+8, τ+9
     - table, t0
   * - τ+10 to τ+14
     - first Newton step
   * - τ+15 to τ+21
     - second Newton step, y_j ready in τ+22
   * - τ+22 to τ+24
     - m_j, c_j and s_j
   * - τ+25 to τ+27
     - cb_j and sb_j, saturated; pair registered for τ+28

Tap update
~~~~~~~~~~

``rls_tap_update`` owns the tap port of the factor file while an update runs. It forms e from the taps and the current regressor, scales it by the root of column 0, and applies the final gains as they leave the rotators. One multiplier serves the three products in turn.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - bits
     - function
   * - ``update_start``, ``update_mode``
     - in
     - 1, 2
     - cycle U, the slot of the first entry of an update
   * - ``current_sample``, ``desired``
     - in
     - 2 x 10 x 16, 2 x 16
     - regressors and desired values of the current word, element (p, i) at [160p + 16i +: 16]
   * - ``gain_valid``, ``gain_row``, ``gain_value``
     - in
     - 2 x (1, 4, 24)
     - final gains from rotator 0 and rotator 1
   * - ``root_valid``, ``root_phase``, ``root_mantissa``, ``root_shift``
     - in
     -
     - from the boundary
   * - ``tap_read_index``, ``tap_read_data``
     - out, in
     - 5, 20
     - tap port read, data one cycle later
   * - ``tap_write``, ``tap_write_index``, ``tap_write_data``
     - out
     - 1, 5, 20
     - tap port write
   * - ``done``, ``saturated``
     - out
     - 1, 1
     - pulse after the last tap write of an update, and whether a tap saturated in it

In a regularized start the tap update writes zero to the 20 taps in cycles U+1 to U+20 and pulses ``done`` in U+21. After an update it pulses ``done`` in U+76.

Sequencer
~~~~~~~~~

``rls_sequencer`` issues the slots of both rotators, the boundary starts and the update starts, moves the sample window, and reports status.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - bits
     - function
   * - ``start_enable``
     - in
     - 1
     - a frame or a regularized start may begin (low during snapshots and tap return)
   * - ``restart_request``
     - in
     - 1
     - pulse, held pending until the sequencer is idle; also pending after reset
   * - ``frame_ready``, ``advance_ready``
     - in
     - 1, 1
     - from the sample unit, see below
   * - ``sample_advance``
     - out
     - 1
     - move the sample window by one word
   * - ``read_index``
     - out
     - 2 x 8
     - factor file read ports, cycle t
   * - ``slot_valid``, ``slot_mode``, ``slot_row``, ``slot_column``, ``slot_index``
     - out
     - 2 x ...
     - slots of rotator 0 and rotator 1, cycle t
   * - ``start_valid``, ``start_phase``, ``start_column``
     - out
     - 1, 1, 4
     - boundary starts
   * - ``update_start``, ``update_mode``
     - out
     - 1, 2
     - to the tap update
   * - ``rotator_saturated``, ``tap_done``, ``tap_saturated``
     - in
     - 2, 1, 1
     - from the rotators and the tap update
   * - ``idle``, ``update_done``, ``update_saturated``, ``frame_done``
     - out
     - 1 each
     - status: idle, one pulse an update (with its saturation flag in the same cycle), one pulse a frame

Sample unit contract
~~~~~~~~~~~~~~~~~~~~

The sample unit keeps a window on the frame. At window position n it presents the regressors and desired values of word n (``current_sample``, ``desired``) and the regressors of word n+1 (``next_sample`` of each phase), which together span the 13 stream samples s[2n+3] down to s[2n-9]. A frame begins at position 4, which needs words 0 to 5 and raises ``frame_ready``. ``advance_ready`` is high when the unit holds the word that the next ``sample_advance`` shifts in (word n+2), or at position 254, where no word is needed. Each ``sample_advance`` moves the position by one. After ``frame_done`` the unit may take the first word of the next frame. Outputs change only on ``sample_advance`` and at a new frame.

Schedule
--------

One update of both phases takes 59 cycles at P = 2. Rotator 0 follows the slots below, and rotator 1 follows the same slots one cycle later.

.. list-table:: Slots of rotator 0 within an update
   :header-rows: 1
   :widths: 14 22 64

   * - column
     - slots
     - rows in order
   * - 9
     - 0
     - 9
   * - idle
     - 1, 2
     -
   * - 8
     - 3, 4
     - 8, 9
   * - idle
     - 5
     -
   * - 7
     - 6 to 8
     - 7 to 9
   * - 6
     - 9 to 12
     - 6 to 9
   * - 5
     - 13 to 17
     - 5 to 9
   * - 4
     - 18 to 23
     - 4 to 9
   * - 3
     - 24 to 30
     - 3 to 9
   * - 2
     - 31 to 38
     - 2 to 9
   * - 1
     - 39 to 47
     - 1 to 9
   * - 0
     - 48 to 57
     - 0 to 9
   * - idle
     - 58
     -

The period follows from three constraints:

- Gain recurrence. g_i is read in slot t and leaves the sum at the end of cycle t+3, so the next entry of row i may come no earlier than slot t+4. The row register itself is written one cycle later, from ``gain_held``, and a read of row i in slot t+4 takes the value from ``gain_held`` instead, which is the value that the row register holds from the next cycle on. In column-major order with rows ascending, the entries (i, j) and (i, j-1) are 11-j slots apart, which is 2 after column 9 and 3 after column 8. Two idle slots after column 9 and one after column 8 bring both to 4, so each rotator needs 55 + 3 = 58 slots.
- Shared boundary. Rotator 1 trails rotator 0 by one cycle, so the two phases' pairs never leave the boundary in the same cycle, and the 58 slots of each rotator fit in 59 cycles.
- Sample window. The last product of an update selects its x in cycle 62 (rotator 1, slot 58 + 4), and the first product of the next update in cycle 59 + 4 = 63. The window moves at the end of cycle 62, which is slot 3 of the next update.

This gives 110/2 + 4 = 59 cycles. The read-rotate-write loop of an entry runs from the registered read (end of cycle t) to the registered write (end of cycle t+5), 6 cycles including both, within the allowed 7. Each entry is read again 59 cycles after its last read, long after its write.

Hand-over. The product u_j of a column leaves the rotator 8 cycles after the slot of its row 9 and is stored at the end of that cycle. The boundary reads it 28 cycles before the diagonal slot of the same column in the next update. The tightest case is column 0 of phase 0, stored at the end of cycle 57 + 8 = 65 and read in cycle 48 + 59 - 28 = 79. Within the boundary, m and B of column j+1 are written back at least one cycle before column j needs them, because starts of one phase are at least 3 cycles apart.

Tap port. Relative to the update start U, the tap update uses the port as follows. The final gain of row i leaves rotator 0 in U+52+i and rotator 1 in U+53+i. Phase 0 taps are read in U+54+i and written in U+56+i, and phase 1 gains are held and their taps read in U+64+i and written in U+66+i. The error reads of the next update come at U'+15 to U'+24 for phase 0 and U'+25 to U'+34 for phase 1 (U' = U+59), after all writes of the update before. The root of column 0 arrives in U+42 (phase 0) and U+43 (phase 1), and q is ready in U+46 and U+47.

Stalls. The sequencer decides 28 cycles before an update starts whether it can start on time, because its first boundary start is due then. It starts it only if ``advance_ready`` is high, and otherwise waits for it and starts the update 28 cycles later. A stall never splits an update.

Sizes other than P = 2
~~~~~~~~~~~~~~~~~~~~~~

The RTL supports P = 2 only, and elaboration stops for any other value of ``ROTATORS``. At P = 1 one rotator would interleave both phases and need a gain register of 20 rows and a schedule of its own. At P = 3 the entries of one row would move between rotators, so the gain recurrence would cross rotators, and that forwarding costs more than the third rotator saves.

Frame sequence
--------------

A frame runs as follows:

1. Read-only pass at window position 4: the 110 entries are read in the update schedule, and the products for word 5 fill the boundary's store. Nothing is written. The pass is also what makes a frame independent of a reset, a snapshot reload or a regularized start before it.
2. Updates for words 5 to 255, 59 cycles apart unless a word is late. Each is reported by ``update_done``. The products formed during the last update are not used.
3. ``frame_done`` after the last tap write of update 255. The taps are then returned by ``rls_tap_out``.

Beta is sampled by the boundary throughout an update and the next one's pairs are formed during the current one, so beta must stay constant from the start of a frame to ``frame_done``. The tile's copy of ``ctl_lambda`` is loaded while the sequencer is idle.

Regularized start
-----------------

After reset, and on ``cmd_restart`` while the tile is idle, the tile sets L = init · I for both phases and w = 0, where init is ``ctl_init``. The sequencer runs the update schedule in mode 2: both rotators write their 55 entries in 59 cycles, and the tap update clears the taps. The factor file has no reset on its entries, so until this has run they are unknown.

Saturation
----------

Every result that can leave its format saturates to the format's bound: factor entries, taps, cb and sb. The tile pulses ``st_saturated`` together with ``st_update`` for an update in which any of them saturated. The rotations, products and roots cannot leave their formats, and carry no saturation.

A muted lane (x = 0) gives a = 0, B = 1, c = 1 and s = 0, so each update multiplies L by beta and leaves w unchanged. With beta > 1 the entries grow until they reach the bound of [-8, 8), and every update from then on reports saturation. The tile keeps running with saturated entries. Software sees the saturation count and can reload a snapshot or restart the lane.

Tap return
----------

After each frame the 20 taps are rounded from 20 to 18 bits and then saturated: t = sat18((w + 2) >> 2). The order matters at the positive end.

.. list-table::
   :header-rows: 1

   * - w (raw)
     - (w + 2) >> 2
     - returned
   * - 0x7FFFE
     - 131072
     - 0x1FFFF
   * - 0x7FFFF
     - 131072
     - 0x1FFFF
   * - 0x80000
     - -131072
     - 0x20000
   * - 0x80001
     - -131072
     - 0x20000

Port behaviour
--------------

Every input of the tile, ``rst_n`` included, is registered once at the tile's edge, and every output leaves a flop. The figures below count cycles of ``clk`` at the tile's ports.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - port group
     - behaviour
   * - ``rst_n``
     - Synchronous, active low, held for at least 2 cycles (the top holds it for at least 8). While it is low the tile's status outputs are low and no tap is returned. After it rises the tile runs a regularized start from ``ctl_init``, and ``st_idle`` rises when that has finished (about 100 cycles).
   * - ``smp_valid``, ``smp_first``, ``smp_data``, ``smp_ready``
     - A word moves on a rising edge at which ``smp_valid`` and ``smp_ready`` are both high. ``smp_first`` marks word 0 of a frame, and words offered before a first word are dropped. ``smp_ready`` is high for at most one cycle in three, and the tile asks for the next word well ahead of the update that uses it, so a word offered at every ready keeps one update every 59 cycles.
   * - ``ctl_lambda``, ``ctl_init``
     - ``ctl_lambda`` is copied while the sequencer is idle, so beta is constant over a frame. ``ctl_init`` is read by the regularized start.
   * - ``cmd_restart``
     - A one-cycle command, taken only while the tile is idle and ignored otherwise. ``st_idle`` falls two cycles later and rises again when the regularized start has finished (about 100 cycles).
   * - ``snap_en``, ``snap_write``, ``snap_index``, ``snap_wdata``, ``snap_rdata``
     - Served only while ``st_idle`` is high, one access a cycle. No frame or regularized start begins while ``snap_en`` is high. A write with ``snap_en`` high in cycle t stores ``snap_wdata`` in entry ``snap_index``. A read with ``snap_en`` high and ``snap_write`` low in cycle t gives the entry on ``snap_rdata`` in cycle t+2, and ``snap_rdata`` holds it until the next read.
   * - ``tap_valid``, ``tap_value``, ``tap_index``
     - After the last update of a frame the 20 taps are returned in 20 consecutive cycles, tap index 0 to 19 in order. ``tap_valid`` is low at every other time.
   * - ``st_update``, ``st_saturated``
     - One pulse of ``st_update`` for each update, and a pulse of ``st_saturated`` in the same cycle for an update in which a result saturated.
   * - ``st_frame``
     - One pulse in the cycle after the last ``tap_valid`` of a frame.
   * - ``st_idle``
     - High while no frame, regularized start or tap return runs and no word of a new frame has been taken.
