Interface specification
=======================

``rls_solver`` takes aligned reference and feedback captures from eight DAC lanes, solves each lane's predistortion taps in that lane's tile and returns the taps to the lane. Software controls it through an AXI4-Lite slave with an interrupt. This document gives what is seen at the top ports and in the register map, fully enough to verify the block from it. The tile's own ports and the format of its entries, of the forgetting factor and of the regularized start value are given in the tile specification.

Ports
-----

Lane n uses bits ``[64n+63:64n]`` of ``lane_cap_data``, ``[18n+17:18n]`` of ``lane_tap_value``, ``[5n+4:5n]`` of ``lane_tap_index`` and bit n of each valid.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 952 ps
   * - ``axi_clk``
     - 1
     - in
     -
     - AXI clock, 1904 ps, ``clk`` divided by 2 outside the block
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - 1
     - in
     - async
     - AXI reset, active low
   * - ``s_axi_awaddr``
     - 16
     - in
     - ``axi_clk``
     - write address (byte address)
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - 1, 1
     - in, out
     - ``axi_clk``
     - write address handshake
   * - ``s_axi_wdata``
     - 32
     - in
     - ``axi_clk``
     - write data
   * - ``s_axi_wstrb``
     - 4
     - in
     - ``axi_clk``
     - byte strobes of the write data
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - 1, 1
     - in, out
     - ``axi_clk``
     - write data handshake
   * - ``s_axi_bresp``
     - 2
     - out
     - ``axi_clk``
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - 1, 1
     - out, in
     - ``axi_clk``
     - write response handshake
   * - ``s_axi_araddr``
     - 16
     - in
     - ``axi_clk``
     - read address (byte address)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - 1, 1
     - in, out
     - ``axi_clk``
     - read address handshake
   * - ``s_axi_rdata``
     - 32
     - out
     - ``axi_clk``
     - read data
   * - ``s_axi_rresp``
     - 2
     - out
     - ``axi_clk``
     - read response, OKAY (0) or SLVERR (2)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - 1, 1
     - out, in
     - ``axi_clk``
     - read data handshake
   * - ``irq``
     - 1
     - out
     - ``axi_clk``
     - interrupt, level, active high
   * - ``lane_cap_data``
     - 512
     - in
     - ``clk``
     - capture word of each lane
   * - ``lane_cap_valid``
     - 8
     - in
     - ``clk``
     - capture word valid, one bit a lane
   * - ``lane_tap_value``
     - 144
     - out
     - ``clk``
     - returned tap of each lane, 18-bit two's complement
   * - ``lane_tap_index``
     - 40
     - out
     - ``clk``
     - index of the returned tap, 10p + j for tap j of phase p
   * - ``lane_tap_valid``
     - 8
     - out
     - ``clk``
     - tap valid, one bit a lane
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, to every clock gate's test enable and to the tiles
   * - ``scan_mode``
     - 1
     - in
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - 36, 36
     - in, out
     -
     - scan chains, 4n to 4n+3 in tile n, 32 to 35 in the top

A capture word holds, from the low bits, the phase 0 reference, the phase 1 reference, the phase 0 feedback and the phase 1 feedback, each 16-bit two's complement. Neither lane interface has a ready. Every lane input is registered at its pin and every lane output comes from a register at its pin. Every AXI input reaches a register through at most a few gates, and every AXI output and ``irq`` come straight from a register.

In the RTL, ``scan_out[35:32]`` are tied low and ``scan_in[35:32]`` are unused, because the top's own chains are stitched in the flow. Chains 0 to 31 pass straight through to ``u_tile_0`` to ``u_tile_7``.

Clocks
------

``clk`` has a period of 952 ps. ``axi_clk`` has a period of 1904 ps and is made outside the block by dividing ``clk`` by 2, with rising edges aligned. The skew between the two clocks at the pins stays within 40 ps either way. No clock is asynchronous, no synchronizer is used between the two domains and every path between them is timed as a path of one ``clk`` period.

Only levels and toggles cross between the domains. An AXI request is a toggle flop in the AXI domain, which the core compares with its own last-seen copy and acts on once. A core event toggles a flop in the core domain, which the AXI side compares with its own last-seen copy. Status and counters are core flops read by the AXI side as levels. The AXI domain has a flop that toggles on every ``axi_clk`` edge, and the core samples it to know which of its edges coincides with an ``axi_clk`` edge. The core changes its event toggles only on those edges, so two changes of one toggle are always at least one ``axi_clk`` period apart and the AXI side sees each one.

Every signal that crosses between the domains is listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - signals
     - direction
     - scheme
   * - ``ENABLE``, ``CONTINUOUS``, ``BETA``, ``INIT``
     - AXI to core
     - register levels, copied by the core at the points given under control copies
   * - ``ARM``, ``ABORT``, ``SAVE``, ``RELOAD``, ``RESTART`` (one toggle each a lane), window request
     - AXI to core
     - toggle, compared with the core's last-seen copy
   * - ``WIN_ADDR``, ``WIN_WDATA_LO``, ``WIN_WDATA_HI``, window direction
     - AXI to core
     - register levels, stable while a window access is open and copied when the core takes the request
   * - phase toggle, AXI running
     - AXI to core
     - a flop toggling on every ``axi_clk`` edge, and a level that is low while the AXI domain is in reset
   * - window done
     - core to AXI
     - echo of the window request toggle, equal to it once the access is made
   * - ``WIN_RDATA_LO``, ``WIN_RDATA_HI``, ``LANE_STATUS``, counters
     - core to AXI
     - core flops read as levels
   * - events (four a lane)
     - core to AXI
     - toggle, changed only on a ``clk`` edge that coincides with an ``axi_clk`` edge, compared with the AXI side's last-seen copy
   * - core running
     - core to AXI
     - a level that is low while the core domain is in reset

In shift mode the tester drives both clocks at 10 ns in phase, with the outside divider bypassed.

Resets
------

``rst_n`` resets the core domain, which is the tiles, capture, frame scheduling, the snapshot engine, the SRAM window engine and tap return. ``axi_rst_n`` resets the AXI domain, which is the AXI slave, the register file and the interrupt. Both are asynchronous at the pins and active low.

Each reset is synchronized on both edges by three plain flops in its own domain and then distributed as a synchronous reset through registered stages. In the core domain there are three stages after the synchronizer (a root stage, one stage for each lane and the common logic, and a last stage). The tile's ``rst_n`` input takes the second stage and the tile registers it once at its boundary, so every core flop sees the reset after six stages and enters and leaves reset on the same ``clk`` edge. In the AXI domain there is one stage after the synchronizer. In ``scan_mode`` the synchronizers are bypassed and the port drives the first distribution stage. The bypass select is built from an inverter and an AO22 cell of the kit, instantiated in ``rls_reset_sync`` and kept through synthesis, because a synthesized mux can carry a consensus term that lets the reset pin reach the distribution stage in functional mode as well.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``rst_n``
     - ``axi_rst_n``
   * - stages from the pin to the flops
     - 6 (``clk``)
     - 4 (``axi_clk``)
   * - from a pin edge to the first edge at which the flops act on it
     - at most 7 ``clk`` cycles
     - at most 5 ``axi_clk`` cycles (10 ``clk`` cycles)
   * - minimum length at the pin
     - 8 ``clk`` cycles (4 ``axi_clk`` cycles)
     - 4 ``axi_clk`` cycles (8 ``clk`` cycles)

The minimum length covers one cycle of uncertainty at each asynchronous edge, at least one reset edge at every flop of the domain, and one full ``axi_clk`` period in which the other domain sees the reset level. The other domain needs that period to end an accepted access and to load its toggle copies, as described below. Both clocks run during either reset.

While a domain is in reset, its ports accept no transfer. During ``rst_n``, capture words are ignored and ``lane_tap_valid`` is low. During ``axi_rst_n``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid`` and ``irq`` are low.

What ``rst_n`` alone does
~~~~~~~~~~~~~~~~~~~~~~~~~

Every core flop returns to its reset value, so every lane is idle with its capture and any captured frame discarded, every pending command is dropped and the status counters are zero. After the reset each tile runs a regularized start from the core's copy of ``INIT``, which takes about 100 ``clk`` cycles, and ``TILE_IDLE`` is low until it has finished. It uses the copy of ``INIT`` held when the core leaves reset, and a write of ``INIT`` during it takes effect at the next restart. The SRAM contents are kept, because the SRAM wrappers hold chip enable low during reset. The core's copies of the lane controls are loaded from the registers once the core leaves reset.

The AXI slave goes on serving the registers of the AXI domain. It holds ``s_axi_awready`` and ``s_axi_arready`` low for an address backed by the core (marked "core" in the register map) until the core has left reset. A core-backed access that was accepted before the AXI side saw the core enter reset ends with SLVERR and has no effect, and a write of a command that the core had not yet taken is lost.

What ``axi_rst_n`` alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers, the interrupt flags and the AXI slave return to their reset values. Any transaction in progress is abandoned without a response. The core finishes the frame that each lane is streaming with the controls that it holds, carries out every command that it has already taken, and drops every response and event meant for the AXI side. For each lane, no control copy is loaded from the start of the AXI reset until the later of its end and the first cycle in which the lane is not streaming and its tile is idle, which is the end of the lane's current frame (or of a regularized start that the tile is running). No new frame starts and no new capture starts on the lane in that time, and a capture in progress goes on. When the copies are next loaded, they take the registers' values, which are the reset values unless software has written them since, so the lane is disabled and returns to idle, discarding a capture in progress or a captured frame.

Toggles across a reset
~~~~~~~~~~~~~~~~~~~~~~

Each toggle flop is reset to 0 by its own domain's reset. While either domain is in reset, the receiver of every toggle loads its last-seen copy from the toggle without acting, and it detects changes again only once both domains are out of reset. A reset of either domain alone therefore never makes the receiver repeat an old request or event, whatever the number of requests before it, odd or even.

AXI4-Lite slave
---------------

The slave has 32-bit data and a 16-bit byte address. Address bits 1:0 are ignored. It handles one transaction at a time: after accepting a write address it accepts no read until that write's response handshake, and after accepting a read address it accepts nothing until that read's data handshake.

A write address and its data may arrive in either order or together. The slave accepts the write data only in the cycle of the write address handshake or later, so ``s_axi_wready`` stays low until the address has been accepted or is accepted with it. ``s_axi_wready`` rises with ``s_axi_awready`` when the slave sees ``s_axi_wvalid`` at that edge, and otherwise at the first edge after the write address handshake at which it sees ``s_axi_wvalid``. When a read and a write address are both valid and both can be accepted, the write goes first.

Every ready is a registered output and is high for one cycle at a time. A ready rises at the first ``axi_clk`` edge at which the slave sees the valid and can take the transfer, so the handshake comes at the next edge, at least two cycles after the valid rose. ``s_axi_rvalid`` rises at the ``axi_clk`` edge after the edge of the read address handshake, so a bench sampling at each edge sees it high at the second edge. ``s_axi_bvalid`` likewise rises at the edge after the later of the two write handshakes. A ready of the next transaction rises at the earliest at the edge after the handshake that ends the previous one. A write of ``WIN_CMD`` is the exception: its response waits for the SRAM access, as described under the SRAM window.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - access
     - response
   * - mapped address, the register's domain out of reset
     - OKAY
   * - unmapped address (read or write)
     - SLVERR, read data 0, nothing written
   * - write of a read-only register
     - OKAY, nothing written
   * - read of a write-only register
     - OKAY, read data 0
   * - core-backed access accepted while the core is in reset, or the core enters reset before the access completes
     - SLVERR, read data 0, no effect
   * - ``WIN_CMD`` with byte 0 strobed and ``RAM`` of ``WIN_ADDR`` above 9
     - SLVERR, no access

``s_axi_wstrb`` selects the bytes written. Bytes whose strobe is low keep their value, and a command or write-one-to-clear bit in such a byte has no effect. ``s_axi_awprot`` and ``s_axi_arprot`` are not ports of the block.

Register map
------------

Access types are RW (read and write), RO (read only), WO (write only, reads as 0), W1C (write 1 to clear) and CMD (write 1 to issue a command, reads as 0). The column "domain" gives the domain that backs the register. Bits not named below read as 0 and ignore writes. Any address not listed in this map is unmapped.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 8 8 10 34

   * - offset
     - register
     - field
     - bits
     - access
     - domain
     - meaning
   * - 0x0000
     - ``INIT``
     - ``INIT``
     - 19:0
     - RW
     - AXI
     - regularized start value of every tile (L = INIT times the identity), reset 0x10000 (1.0)
   * - 0x0004
     - ``RESTART``
     - ``LANES``
     - 7:0
     - CMD
     - core
     - bit n restarts lane n from the regularized start
   * - 0x0008
     - ``IRQ_STATUS``
     - ``FRAME``
     - 7:0
     - W1C
     - AXI
     - bit n: lane n finished a frame
   * -
     -
     - ``CAPTURE``
     - 15:8
     - W1C
     - AXI
     - bit 8+n: lane n completed a capture
   * -
     -
     - ``SNAPSHOT``
     - 23:16
     - W1C
     - AXI
     - bit 16+n: a save, reload or restart of lane n finished
   * -
     -
     - ``SATURATION``
     - 31:24
     - W1C
     - AXI
     - bit 24+n: the saturation count of lane n stepped
   * - 0x000C
     - ``IRQ_ENABLE``
     - ``ENABLE``
     - 31:0
     - RW
     - AXI
     - bit k enables bit k of ``IRQ_STATUS`` onto ``irq``, reset 0
   * - 0x0010
     - ``WIN_ADDR``
     - ``WORD``
     - 7:0
     - RW
     - AXI
     - SRAM word of the next window access, reset 0
   * -
     -
     - ``RAM``
     - 11:8
     - RW
     - AXI
     - SRAM of the next window access, 0 to 7 the capture SRAM of lane n, 8 and 9 the snapshot SRAMs, reset 0
   * - 0x0014
     - ``WIN_WDATA_LO``
     - ``DATA``
     - 31:0
     - RW
     - AXI
     - bits 31:0 of the word that a window write stores, reset 0
   * - 0x0018
     - ``WIN_WDATA_HI``
     - ``DATA``
     - 31:0
     - RW
     - AXI
     - bits 63:32 of that word, reset 0
   * - 0x001C
     - ``WIN_CMD``
     - ``WRITE``
     - 0
     - WO
     - core
     - a write with byte 0 strobed makes one window access, a write of the word if ``WRITE`` is 1 and a read if it is 0
   * - 0x0020
     - ``WIN_RDATA_LO``
     - ``DATA``
     - 31:0
     - RO
     - core
     - bits 31:0 of the word that the last window read returned, reset 0
   * - 0x0024
     - ``WIN_RDATA_HI``
     - ``DATA``
     - 31:0
     - RO
     - core
     - bits 63:32 of that word, reset 0

An event sets its bit of ``IRQ_STATUS`` 4 or 5 ``clk`` cycles after the last ``lane_tap_valid`` of a frame appears at the pins (``FRAME``) or word 255 is presented with ``lane_cap_valid`` (``CAPTURE``), and 2 or 3 ``clk`` cycles after ``LANE_SATURATIONS`` steps (``SATURATION``) or ``BUSY`` falls (``SNAPSHOT``). The spread is the wait for a ``clk`` edge that coincides with an ``axi_clk`` edge. For ``CAPTURE``, counted from the ``clk`` edge at which word 255 appears at the pins (the edge before the one that samples it), the bit is set 4 cycles after an edge that coincides with an ``axi_clk`` edge and 5 cycles after an edge between two ``axi_clk`` edges. ``irq`` follows one ``axi_clk`` cycle after the bit.

Lane registers
~~~~~~~~~~~~~~

The registers of lane n are at 0x0100 + 0x20 n, so lane 0 is at 0x0100 and lane 7 at 0x01E0. Offset 0x1C of each lane is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 8 8 10 32

   * - offset
     - register
     - field
     - bits
     - access
     - domain
     - meaning
   * - 0x00
     - ``LANE_CTRL``
     - ``ENABLE``
     - 0
     - RW
     - AXI
     - the lane captures and solves, reset 0
   * -
     -
     - ``CONTINUOUS``
     - 1
     - RW
     - AXI
     - a new capture starts whenever the lane is idle, reset 0
   * - 0x04
     - ``LANE_BETA``
     - ``BETA``
     - 19:0
     - RW
     - AXI
     - forgetting factor as beta = lambda^-1/2, reset 0x80000 (lambda = 1)
   * - 0x08
     - ``LANE_CMD``
     - ``ARM``
     - 0
     - CMD
     - core
     - capture the next frame
   * -
     -
     - ``ABORT``
     - 1
     - CMD
     - core
     - discard a capture in progress, a captured frame and a pending arm
   * -
     -
     - ``SAVE``
     - 2
     - CMD
     - core
     - save the tile's 130 entries to the lane's snapshot
   * -
     -
     - ``RELOAD``
     - 3
     - CMD
     - core
     - reload the tile's 130 entries from the lane's snapshot
   * - 0x0C
     - ``LANE_STATUS``
     - ``STATE``
     - 1:0
     - RO
     - core
     - 0 idle, 1 capture, 2 ready (frame captured, not yet streamed), 3 stream
   * -
     -
     - ``TILE_IDLE``
     - 2
     - RO
     - core
     - the tile is idle (``st_idle``)
   * -
     -
     - ``ARMED``
     - 3
     - RO
     - core
     - an arm is pending
   * -
     -
     - ``BUSY``
     - 4
     - RO
     - core
     - a save, reload or restart of the lane is pending or running
   * -
     -
     - ``HOLD``
     - 5
     - RO
     - core
     - the control copies are held after an AXI reset
   * -
     -
     - ``ENABLED``
     - 6
     - RO
     - core
     - the core's copy of ``ENABLE``
   * -
     -
     - ``CONTINUOUS``
     - 7
     - RO
     - core
     - the core's copy of ``CONTINUOUS``
   * - 0x10
     - ``LANE_UPDATES``
     - ``COUNT``
     - 31:0
     - RO
     - core
     - updates made by the tile, 251 a frame; the read-only pass and the regularized start count none, wraps
   * - 0x14
     - ``LANE_FRAMES``
     - ``COUNT``
     - 15:0
     - RO
     - core
     - frames finished by the tile, wraps
   * - 0x18
     - ``LANE_SATURATIONS``
     - ``COUNT``
     - 15:0
     - RO
     - core
     - saturation events of the tile, stops at 0xFFFF

The counters are reset only by ``rst_n``. Each counter steps once for each pulse of the tile's ``st_update``, ``st_frame`` or ``st_saturated`` output, two ``clk`` cycles after the pulse. The tile pulses ``st_saturated`` with ``st_update`` for an update in which a factor entry or tap saturated. Because the AXI side reads the counters directly as levels, a read returns the count at one ``axi_clk`` edge.

Lane operation
--------------

A lane captures a frame of 256 words into its capture SRAM, streams the frame to its tile and then may capture again, because the SRAM has one port. ``LANE_STATUS.STATE`` shows the step.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - state
     - behaviour
   * - idle
     - Capture words are ignored. The lane enters capture when its ``ENABLED`` copy is 1, either an arm is pending or its ``CONTINUOUS`` copy is 1, and the copies are not held.
   * - capture
     - Every word presented with ``lane_cap_valid`` high is stored at the next word address, starting at word 0. Gaps in valid are allowed. After word 255 is stored, the ``CAPTURE`` event is raised and the lane enters ready.
   * - ready
     - The frame waits. It enters stream when no save, reload or restart of the lane is pending or running and the control copies are not held.
   * - stream
     - The scheduler hands words 0 to 255 to the tile, one for each ``smp_valid`` and ``smp_ready`` handshake, with ``smp_first`` on word 0. After word 255 is handed over the lane is idle again, and with ``CONTINUOUS`` it starts the next capture at once.

An arm written while the lane is idle and enabled starts a capture. The capture stores every word presented with valid from the third ``clk`` edge after the write data handshake of ``LANE_CMD``. An arm written while the lane is not idle is held (``ARMED``) and starts the next capture when the lane is idle. An arm to a lane whose ``ENABLED`` copy is 0 is dropped, and so is a held arm when the copy falls to 0.

The tile makes one update for each word whose regressor window lies inside the frame, as the tile specification states, and finishes the frame by returning its 20 taps. The tile raises ``st_frame`` for the ``FRAME`` event and ``st_idle`` when it has finished. A new frame can be captured while the tile is still finishing the previous one.

Tap return
~~~~~~~~~~

Each tile's ``tap_valid``, ``tap_value`` and ``tap_index`` are registered once at the lane's pins and appear on ``lane_tap_valid``, ``lane_tap_value`` and ``lane_tap_index`` one ``clk`` cycle later, unchanged. The value and index are meaningful only while ``lane_tap_valid`` is high. Rounding and saturation to 18 bits are made in the tile.

Control copies
~~~~~~~~~~~~~~

The registers live in the AXI domain, and the core keeps its own copy of each lane's controls, loaded only at these points:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - copy
     - loaded
   * - ``ENABLE``, ``CONTINUOUS``
     - in every ``clk`` cycle in which the lane is not in stream, so between frames, and at the ``clk`` edge of the last handshake of a stream
   * - ``BETA`` (``ctl_lambda``)
     - in every ``clk`` cycle in which ``st_idle`` is high, so between frames
   * - ``INIT`` (``ctl_init``)
     - in every ``clk`` cycle in which no restart is pending or running on any lane and no tile runs its regularized start after ``rst_n``

No copy is loaded while the AXI domain is in reset, nor while a lane's copies are held (``HOLD``), as described under ``axi_rst_n``. ``ENABLE`` and ``CONTINUOUS`` are loaded at the ``clk`` edge that ends the hold. ``INIT`` is not loaded while any lane is held. A lane decides on its next capture from the copies loaded when it leaves stream or a hold, so clearing ``ENABLE`` or ``CONTINUOUS`` during a stream stops the lane after that frame.

Because a disable is loaded at once while the lane is not streaming, a disable or an abort takes effect at once in capture or ready. It discards the partial or captured frame and the lane returns to idle, and the next capture starts at word 0. No word presented after the write response handshake of the disable or abort is stored. A disable or abort during stream does not stop the frame: the tile finishes it, and a disable then leaves the lane idle. An abort in stream or idle only drops a held arm. With ``CONTINUOUS`` still set, an abort makes the lane start a new capture from word 0, which is how software restarts a capture cut short by a DAC retrain.

Snapshots and restart
---------------------

A snapshot holds the tile's 130 entries, three 20-bit entries in a 64-bit word, in 44 words. ``u_snap_ram_0`` holds lanes 0 to 3 and ``u_snap_ram_1`` lanes 4 to 7. The snapshot of lane n starts at word 64 (n mod 4) of its SRAM. Word w holds entry 3w in bits 19:0, entry 3w+1 in bits 39:20 and entry 3w+2 in bits 59:40, and bits 63:60 are 0. Word 43 holds only entry 129, and its other bits are 0. Words 44 to 63 of each lane's area are never written by the snapshot engine. Entry numbers are the tile's ``snap_index``.

``SAVE`` reads the 130 entries through the tile's snapshot port and writes the 44 words. ``RELOAD`` reads the 44 words and writes the 130 entries. ``RELOAD`` ignores bits 63:60 of each word and bits 63:20 of word 43. A restart (``RESTART``) pulses the tile's ``cmd_restart``, which returns the lane's factors and taps to the regularized start given by ``INIT``. Each of these commands waits until the lane is not in stream and ``st_idle`` is high, runs with the tile idle, and raises the ``SNAPSHOT`` event when it has finished. ``LANE_STATUS.BUSY`` is high from the write response of the command until that event. One engine serves all lanes, one command at a time, starting with the lowest lane that has a command pending and can run it.

A reload from words that were never written loads unknown values, so software must save or write a snapshot before reloading it.

SRAM window
-----------

Software reads and writes every word of the ten SRAMs through an indirect window. It sets ``WIN_ADDR``, and for a write also ``WIN_WDATA_LO`` and ``WIN_WDATA_HI``, and then writes ``WIN_CMD``. The write response of ``WIN_CMD`` comes only after the SRAM access has been made, and after a read ``WIN_RDATA_LO`` and ``WIN_RDATA_HI`` hold the word. The access waits while the SRAM is in use by the capture writer, the scheduler or the snapshot engine, which have priority over it, so its latency is not fixed. The longest wait is a full capture, 256 words at one a cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - capture writer and frame scheduler on one capture SRAM
     - They never meet, because a lane captures, is ready, then streams. The writer writes only in capture and the scheduler reads only in stream.
   * - SRAM window and capture writer or scheduler on one capture SRAM
     - One access a cycle. The writer goes first, then the scheduler, then the window. On one word the result is that of the cycles in which the accesses were made, which software does not control, so the order is free. Software that needs a defined result accesses a lane's capture SRAM only while the lane is idle.
   * - SRAM window and snapshot engine on one snapshot SRAM
     - One access a cycle, the engine first. On one word the order is free. Software that needs a defined result accesses a lane's snapshot area only while its ``BUSY`` is 0.
   * - save and reload on one lane
     - One command runs at a time. If both are pending when the engine takes the lane, the save runs first and then the reload, whatever the order in which they were written. A command written while the same command is pending runs once. One written while the same command runs is carried out again after it.
   * - restart and save or reload on one lane
     - The restart runs after any pending save and reload.
   * - snapshot command and frame on one lane
     - A captured frame does not start while a command of its lane is pending or running. A command that arrives while the lane streams waits until the frame has ended and the tile is idle.
   * - arm and abort in one write
     - The abort acts first, then the arm.
   * - software write and hardware update of one register
     - Only ``IRQ_STATUS`` is written by both. An event that sets a bit in the same cycle as a write of 1 clears it leaves the bit set.
   * - set and clear of an interrupt bit in one cycle
     - The set wins, as above.
   * - change of ``LANE_BETA`` during a frame
     - The copy is loaded only while the tile is idle, and the tile keeps its own copy from the start of a frame to its end, so the whole frame uses the old value.
   * - read and write of the same address presented together
     - The write goes first, so the read returns the written value.

Resets during transfers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - transfer in progress
     - ``rst_n`` alone
     - ``axi_rst_n`` alone
   * - AXI access to an AXI-domain register
     - completes normally
     - abandoned, no response
   * - AXI access to a core-backed register
     - SLVERR if accepted before the AXI side saw the reset, else held off until the core leaves reset
     - abandoned, no response
   * - window access
     - SLVERR, the access is made only if it reached the SRAM before the reset
     - abandoned, no response; the core drops an access that has not reached the SRAM
   * - capture
     - discarded; the lane is idle and captures again as from idle (an arm, or ``CONTINUOUS``)
     - goes on, then discarded when the copies are loaded after the hold
   * - stream
     - stopped, the tile is reset
     - finishes with the held controls
   * - tap return
     - ``lane_tap_valid`` low from the reset on
     - goes on
   * - snapshot, restart
     - stopped, the snapshot words may be partly written
     - finishes, its event is dropped
   * - event toggle in flight
     - the AXI side loads its copy, no flag is set
     - dropped, no flag is set

Tile-facing behaviour
---------------------

The tile registers every input at its boundary, as the tile specification states. The top drives each tile as follows.

* ``smp_valid``, ``smp_first`` and ``smp_data`` come from registers and stay stable while ``smp_valid`` is high and ``smp_ready`` low. A word is handed over in a cycle in which both are high. ``smp_first`` marks word 0 of a frame.
* ``ctl_lambda`` changes only while ``st_idle`` is high. ``ctl_init`` changes only while no restart is pending or running on any lane and no tile runs its regularized start after ``rst_n``, and after ``rst_n`` it already holds the copy of ``INIT`` for the tile's first regularized start.
* ``cmd_restart`` is a one-cycle pulse, given only while ``st_idle`` is high and no frame is streaming on the lane.
* The snapshot port is driven only while ``st_idle`` is high and no frame is streaming on the lane. ``snap_write``, ``snap_index`` and ``snap_wdata`` are shared by all tiles, and ``snap_en`` selects one. A read holds ``snap_en`` and ``snap_index`` for five cycles and takes ``snap_rdata`` at the end of the fifth, so the tile may return it up to four cycles after the index reaches its pins. A write lasts one cycle.
* The tile's ``rst_n`` is the second stage of the core reset distribution, and the tile registers it once more.
