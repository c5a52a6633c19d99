Amorgos-FME interface
=====================

This note gives what is seen at the ports and registers of ``amorgos_fme``, and
the outcome wherever two requests meet on one resource. Behaviour and budgets are
in the specification (Amorgos-FME specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - edge
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     - north
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - 1
     - in
     - north
     - async
     - core reset, active low, at least 20 ns
   * - ``pclk``
     - 1
     - in
     - north
     -
     - APB clock, 200 MHz
   * - ``presetn``
     - 1
     - in
     - north
     - async
     - APB reset, active low, at least 10 ns
   * - ``rec_cw_start``
     - 1
     - in
     - south
     - ``clk``
     - first beat of a codeword
   * - ``rec_decision``
     - 20
     - in
     - south
     - ``clk``
     - ten 2-bit Gray decisions, UI 0 in bits 1:0
   * - ``rec_phase``
     - 60
     - in
     - south
     - ``clk``
     - ten 6-bit phase bins, UI 0 in bits 5:0
   * - ``rec_voltage``
     - 60
     - in
     - south
     - ``clk``
     - ten 6-bit voltage bins, UI 0 in bits 5:0
   * - ``out_valid``
     - 1
     - out
     - north
     - ``clk``
     - beat belongs to a framed codeword
   * - ``out_cw_start``, ``out_cw_end``
     - 1 each
     - out
     - north
     - ``clk``
     - first and last beat of a framed codeword
   * - ``out_decision``
     - 20
     - out
     - north
     - ``clk``
     - corrected decisions
   * - ``out_sym_corrected``
     - 2
     - out
     - north
     - ``clk``
     - symbol 0 or 1 of this beat was changed
   * - ``out_uncorrectable``
     - 1
     - out
     - north
     - ``clk``
     - on the ``out_cw_end`` beat only
   * - ``out_frame_error``
     - 1
     - out
     - north
     - ``clk``
     - on the ``out_cw_end`` beat only
   * - ``chain_in_valid``, ``chain_in_data``
     - 1, 64
     - in
     - west
     - ``clk``
     - summary chain from the western neighbour
   * - ``chain_out_valid``, ``chain_out_data``
     - 1, 64
     - out
     - east
     - ``clk``
     - summary chain to the eastern neighbour, same offsets and layer as the west pins
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - 1 each
     - in
     - north
     - ``pclk``
     - APB control
   * - ``apb_addr``
     - 14
     - in
     - north
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_wdata``
     - 32
     - in
     - north
     - ``pclk``
     - write data
   * - ``apb_rdata``
     - 32
     - out
     - north
     - ``pclk``
     - read data, 0 outside a completing read
   * - ``apb_ready``, ``apb_slverr``
     - 1 each
     - out
     - north
     - ``pclk``
     - completion and error
   * - ``scan_en``
     - 1
     - in
     - north
     -
     - scan enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - north
     -
     - scan chains; ``scan_out`` is 0 before insertion

The core reset reaches the logic through a synchronizer with two plain stages,
so ``out_*`` and ``chain_out_*`` are 0 from the third ``clk`` edge after
``rst_n`` falls until it is released. The reset acts at every ``clk`` edge up to
the fourth after ``rst_n`` rises (the fifth when the rise meets an edge), and the
first beat sampled after the reset is the one at the next edge. After release
every ``out_*`` port stays 0 until the first beat sampled after the reset leaves,
316 cycles later, and ``chain_out_*`` passes upstream records as soon as the core
reset ends.

APB transfers
-------------

The slave follows the APB protocol with wait states. A transfer has a setup cycle
(``apb_sel`` = 1, ``apb_enable`` = 0) and then access cycles until ``apb_ready``
is 1. ``apb_ready`` is 1 only in the access cycle that completes a transfer, and
``apb_rdata`` and ``apb_slverr`` are valid only in that cycle; all three are 0 in
every other cycle. A register transfer completes in its fourth access cycle, or
its fifth when its setup cycle follows the previous completion at once, unless a
reset acts during it. An image read adds the time it waits for its tile.

* While the core is in reset, as seen through the front end's synchronizer, a
  transfer completes in its first access cycle with ``apb_slverr`` = 1 and
  ``apb_rdata`` = 0, and does nothing.
* A read of an unmapped address returns 0 with ``apb_slverr`` = 1.
* A write to an unmapped, read-only or image address is ignored and completes
  with ``apb_slverr`` = 1.
* ``presetn`` reaches the front end through its synchronizer, so the front end
  can still complete a transfer at the first two ``pclk`` edges after
  ``presetn`` falls. From the third edge until two ``pclk`` edges after the
  reset synchronizer releases, ``apb_ready`` is 0.

Registers
---------

Addresses are byte addresses. Every register is 32 bits, and unnamed bits read 0.
Reset values are 0 unless stated.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x464D_4531
   * - 0x0004
     - ``CTRL``
     - RW
     - [0] ``ENABLE``, [1] ``EYE_FREEZE`` (release 1.1), [10:8] ``INSTANCE``
   * - 0x0008
     - ``COMMAND``
     - WO, reads 0
     - [0] ``APPLY``, [1] ``COUNTER_CLEAR``, [2] ``EYE_CLEAR``, [3] ``STAT_CLEAR``; write 1 to act
   * - 0x000C
     - ``STATUS``
     - RO
     - [0] ``FRAMED``, [1] ``APPLY_PENDING``, [2] ``EYE_CLEAR_BUSY``, [3] ``EYE_FROZEN`` (release 1.1)
   * - 0x0010
     - ``CODEWORDS``
     - RO
     - framed codewords whose last beat has left, 32 bits, wraps
   * - 0x0014
     - ``UNCORRECTABLE``
     - RO
     - of those, the ones with ``out_uncorrectable``, 32 bits, wraps
   * - 0x0018
     - ``FRAME_ERRORS``
     - RO
     - early markers, 16 bits, saturates
   * - 0x001C
     - ``MISSING_MARKERS``
     - RO
     - missing due markers, 16 bits, saturates
   * - 0x0020
     - ``CHAIN_DROPS``
     - RO
     - records lost to a full local queue, 16 bits, saturates
   * - 0x0024 + 4q
     - ``EYE_DROPS_q`` (q = 0 to 3)
     - RO
     - image entries lost to a full queue of tile q, 16 bits, saturates
   * - 0x0040 + 16e
     - ``MASK_CENTRE_e`` (e = 0 to 2)
     - RW, staged
     - [5:0] phase centre ``Pc``, [13:8] voltage centre ``Vc``
   * - 0x0044 + 16e
     - ``MASK_SHAPE_e``
     - RW, staged
     - [5:0] half width ``W``, [13:8] half height ``H``, [19:16] slope ``S``
   * - 0x0070
     - ``WEIGHTS``
     - RW, staged
     - [3:0] clean, [7:4] corrected symbol, [11:8] uncorrectable
   * - 0x0080 + 8e
     - ``HITS_LO_e``
     - RO
     - bits 31:0 of counter e; the read also captures bits 47:32
   * - 0x0084 + 8e
     - ``HITS_HI_e``
     - RO
     - [15:0] bits 47:32 as captured by the last ``HITS_LO_e`` read
   * - 0x2000 to 0x3FFC
     - ``EYE``
     - RO
     - image, two counts a word

``STAT_CLEAR`` clears ``CODEWORDS`` to ``EYE_DROPS_3``. Reading a staged register
returns the staged value, not the working one.

An image word at ``0x2000 + 4i`` holds the counts of phase bin ``i[10:5]`` and
voltage bins ``2 i[4:0]`` (bits 15:0) and ``2 i[4:0] + 1`` (bits 31:16).

Release 1.0 has neither ``EYE_FREEZE`` nor ``EYE_FROZEN``. There ``CTRL[1]`` and
``STATUS[3]`` read 0 and a write to ``CTRL[1]`` is ignored.

Image freeze
------------

Software reads the 2,048 image words one transfer at a time while traffic
continues, so without a freeze the words it collects come from different times.
``EYE_FREEZE`` stops new entries into the image, and ``EYE_FROZEN`` tells
software when the image has stopped changing.

The freeze acts only on the tiles' queue inputs. Hit counters, statistics, the
summary records on the chain (which count every changed UI of their codeword)
and every ``out_*`` port behave as in release 1.0. With ``EYE_FREEZE`` at 0 every
port and register behaves as in release 1.0, cycle for cycle, in functional
mode.

Cycles below are ``clk`` cycles, and W is the cycle in which the core takes the
``CTRL`` write, one cycle before it raises its acknowledge. The ports bound W
only to within the transfer. A changed UI is offered to the tiles three cycles
before its beat leaves ``out_*``.

* Set. ``EYE_FREEZE`` is 1 from cycle W+1. A changed UI offered in cycle W or
  earlier (its beat on ``out_*`` in cycle W+3 or earlier) is entered as in
  release 1.0, and reaches the image or is counted in ``EYE_DROPS_q`` if its
  queue is full. A changed UI offered in cycle W+1 or later is neither entered
  nor counted in ``EYE_DROPS_q``.
* Entries. An entry in a queue, in a read-modify-write, or in the tile's
  arrival register between the freeze gate and its queue still reaches the
  image. A UI offered in cycle c that finds its queue full is counted in
  ``EYE_DROPS_q`` at the end of cycle c+2, so the last increment comes at the
  end of cycle W+2.
* In flight. An update leaves its queue in the cycle that issues its read, and
  is in flight in the two cycles after it, the second of which puts its write
  on the SRAM pins.
* ``EYE_FROZEN`` reads 1 when ``EYE_FREEZE`` is 1, no sweep is pending or
  running (``EYE_CLEAR_BUSY`` is 0), and in every tile the arrival register is
  empty, the queue is empty and no read-modify-write is in flight. It is
  sampled in the cycle in which the core takes the ``STATUS`` read, and is 1
  from cycle W+1 at the earliest. While it reads 1, the image changes only by
  an ``EYE_CLEAR`` sweep, and image reads leave it at 1.
* Clear. A ``CTRL`` write with ``EYE_FREEZE`` = 0, taken in cycle C, makes
  ``EYE_FROZEN`` 0 from cycle C+1, and changed UIs offered from cycle C+1 (their
  beats on ``out_*`` from C+4) are entered again.
* The changed UIs offered while the freeze is in effect are missing from the
  image and from ``EYE_DROPS_q`` only.

Software reads one consistent image in this sequence:

#. Write ``CTRL`` with ``EYE_FREEZE`` = 1 and the ``ENABLE`` and ``INSTANCE``
   values in use.
#. Read ``STATUS`` until ``EYE_FROZEN`` reads 1. After each read that shows 0,
   read ``CTRL``, and stop if ``EYE_FREEZE`` reads 0, since a core reset has
   cleared it and the poll would not end.
#. Read the image words.
#. Read ``STATUS`` again. Keep the image only if ``EYE_FROZEN`` still reads 1
   and no transfer since step 1 completed with ``apb_slverr`` = 1.
#. Write ``CTRL`` with ``EYE_FREEZE`` = 0.

A core reset alone, between two transfers, clears ``EYE_FREEZE`` and starts a
sweep, and no transfer need see an error. The final ``STATUS`` read then shows
``EYE_FROZEN`` = 0, which is how software learns that the image is mixed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - image tile queue
     - new entries and a full queue
     - the queue counts as full when it holds 16 entries at the start of a cycle, and an entry taken out in that cycle frees its place only for a later beat; entries beyond the free places are dropped, highest UI first
   * - image tile port
     - drain update and APB read
     - the APB read takes the next free read slot; the drain waits
   * - image tile port
     - drain update and sweep
     - the sweep starts only with no read-modify-write in flight and holds the port for 256 cycles; the queues keep filling and drain afterwards into the cleared image. No update issues while ``EYE_CLEAR_BUSY`` is 1, so the sweep starts at most three cycles after ``EYE_CLEAR_BUSY`` rises
   * - image tile port
     - APB read and sweep
     - the read waits for the sweep to end and returns the cleared or later count
   * - image word
     - two updates in flight
     - the second reads the forwarded value, so both count
   * - hit counter
     - commit and ``COUNTER_CLEAR`` in one cycle
     - the counter holds that commit's increment
   * - hit counter
     - commit between ``HITS_LO_e`` and ``HITS_HI_e`` reads
     - the pair reads the value at the ``HITS_LO_e`` read; software reads the low word first
   * - statistics counter
     - event and ``STAT_CLEAR`` in one cycle
     - the counter holds that event's count
   * - chain register
     - upstream record and local record
     - the upstream record wins; the local one waits in the queue
   * - local record queue
     - a record arriving while four wait, and a local insert in the same cycle
     - the arriving record is dropped and counted in ``CHAIN_DROPS``
   * - working settings
     - APB write to staging and the apply copy in one cycle
     - the copy takes the staging value from before the write
   * - ``APPLY_PENDING``
     - ``APPLY`` written again while pending
     - no effect beyond the pending copy
   * - ``EYE_CLEAR``
     - written while a sweep is busy
     - no effect
   * - image tile queue
     - ``EYE_FREEZE`` and new entries
     - entries offered from the cycle after the ``CTRL`` write are neither entered nor counted as drops; entries past the gate still reach the image
   * - image
     - ``EYE_CLEAR`` while ``EYE_FROZEN`` is 1
     - ``EYE_FROZEN`` reads 0 while ``EYE_CLEAR_BUSY`` is 1, and 1 again once the sweep ends, with every count 0
   * - image
     - ``EYE_CLEAR`` while the freeze waits for its queues
     - the sweep waits for no read-modify-write in flight and holds the queues; they drain afterwards into the cleared image, and ``EYE_FROZEN`` rises once they are empty. A queue empties within about 35 cycles, faster than the core takes a second write, so software meets this case only while an earlier sweep holds the queues
   * - ``EYE_FROZEN``
     - image read
     - no effect; a read is not a read-modify-write
   * - ``EYE_DROPS_q``
     - ``STAT_CLEAR`` while frozen
     - cleared as in release 1.0, and it stays 0 while the freeze holds
   * - ``EYE_FREEZE``
     - core reset
     - cleared to 0, and the reset's sweep clears the image; ``EYE_FROZEN`` reads 0
   * - ``EYE_FREEZE``
     - APB reset alone
     - no effect on the freeze, ``EYE_FROZEN`` or the image
   * - APB front end
     - a transfer and the core reset
     - the transfer completes with ``apb_slverr`` = 1 unless the acknowledge was already seen

Unit interfaces
---------------

These are the ports between the units inside the block. Every unit has ``clk``
(the free-running core clock) and ``reset`` (synchronous, active high, from the
last stage of the core's reset synchronizer), except ``fme_apb``. A cycle count
below counts edges of ``clk``.

``fme_frame``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``enable``
     - in
     - 1
     - ``CTRL.ENABLE``
   * - ``rec_cw_start``, ``rec_decision``, ``rec_phase``, ``rec_voltage``
     - in
     - 1, 20, 60, 60
     - the south ports, registered here first
   * - ``beat_data``
     - out
     - 140
     - ``{voltage[59:0], phase[59:0], decision[19:0]}`` of the beat sampled two edges earlier
   * - ``beat_flags``
     - out
     - 4
     - ``{frame_error, cw_end, cw_start, framed}``
   * - ``framed``
     - out
     - 1
     - ``STATUS.FRAMED``
   * - ``frame_error_event``, ``missing_marker_event``
     - out
     - 1 each
     - one-cycle pulses for the statistics counters

``fme_syndrome``: in ``beat_symbols`` (``beat_data[19:0]``) and ``beat_flags``;
out ``synd_valid`` (pulse) and ``syndromes`` (300 bits, ``S_j`` in bits
``10j+9:10j``).

``fme_kes``: in ``scan_en``, ``synd_valid``, ``syndromes``; out ``kes_done``
(pulse) and the results that ``fme_chien`` reads.

``fme_kes`` and ``fme_chien`` share ``lambda`` (160 bits), ``evaluator`` (300
bits at 31 elements, the coefficients of ``B`` and ``gamma``; 150 bits of the
modified evaluator at 46) and ``kes_length``.

``fme_chien`` (parameters ``KES_PE`` and ``DECODE_DELAY`` = 311): out ``error_valid``,
``error_value`` (20 bits, symbol 0 in bits 9:0), ``error_last`` and
``uncorrectable`` (with ``error_last``). The error values of beat ``k`` of a
decoded codeword appear ``DECODE_DELAY`` cycles after the beat was on
``beat_data``.

``fme_record``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``beat_data``, ``beat_flags``
     - in
     - 140, 4
     - from ``fme_frame``
   * - ``delayed_data``, ``delayed_flags``
     - out
     - 140, 4
     - the same beat exactly 311 cycles later
   * - ``delayed_primed``
     - out
     - 1
     - 1 once the beat on ``delayed_data`` was written after the reset ended

``fme_mask``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``delayed_data``, ``delayed_flags``, ``delayed_primed``
     - in
     - 140, 4, 1
     - from ``fme_record``
   * - ``error_valid``, ``error_value``, ``error_last``, ``uncorrectable``
     - in
     - 1, 20, 1, 1
     - from ``fme_chien``, aligned with the beat
   * - ``stage_phase_centre``, ``stage_voltage_centre``, ``stage_width``, ``stage_height``
     - in
     - 18 each
     - staged settings, eye e in bits ``6e+5:6e``
   * - ``stage_slope``
     - in
     - 12
     - eye e in bits ``4e+3:4e``
   * - ``stage_weights``
     - in
     - 12
     - ``{uncorrectable, corrected, clean}``
   * - ``apply_command``, ``counter_clear``
     - in
     - 1 each
     - one-cycle pulses from ``COMMAND``
   * - ``instance_number``
     - in
     - 3
     - ``CTRL.INSTANCE``
   * - ``out_*``
     - out
     -
     - the north output ports, registered
   * - ``apply_pending``
     - out
     - 1
     - ``STATUS.APPLY_PENDING``
   * - ``hit_counts``
     - out
     - 144
     - counter e in bits ``48e+47:48e``
   * - ``update_valid``, ``update_phase``, ``update_voltage``
     - out
     - 10, 60, 60
     - UIs of the leaving beat whose decision changed, with their bins
   * - ``record_valid``, ``record_data``
     - out
     - 1, 64
     - the summary record of a codeword whose last beat has left
   * - ``codeword_event``, ``uncorrectable_event``
     - out
     - 1 each
     - pulses for ``CODEWORDS`` and ``UNCORRECTABLE``

``fme_eye``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``scan_en``
     - in
     - 1
     - test enable of the tile clock gates
   * - ``update_valid``, ``update_phase``, ``update_voltage``
     - in
     - 10, 60, 60
     - from ``fme_mask``
   * - ``clear_command``, ``stat_clear``
     - in
     - 1 each
     - pulses from ``COMMAND``
   * - ``read_request``, ``read_index``
     - in
     - 1, 11
     - an APB image read, held until ``read_done``
   * - ``read_done``, ``read_data``
     - out
     - 1, 32
     - the word read, with a one-cycle pulse
   * - ``freeze``
     - in
     - 1
     - ``CTRL.EYE_FREEZE`` (release 1.1)
   * - ``clear_busy``
     - out
     - 1
     - ``STATUS.EYE_CLEAR_BUSY``
   * - ``frozen``
     - out
     - 1
     - ``STATUS.EYE_FROZEN`` (release 1.1)
   * - ``drop_counts``
     - out
     - 64
     - ``EYE_DROPS_q`` in bits ``16q+15:16q``

``fme_chain``: in ``chain_in_valid``, ``chain_in_data``, ``record_valid``,
``record_data``; out ``chain_out_valid``, ``chain_out_data`` (registered) and
``drop_event``, which ``fme_regs`` counts as ``chain_drop_event``.

``fme_regs``

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``request``
     - in
     - 1
     - request level from ``fme_apb``, synchronized here
   * - ``request_addr``, ``request_wdata``, ``request_write``
     - in
     - 14, 32, 1
     - held by ``fme_apb`` while the request is high
   * - ``acknowledge``, ``response_rdata``, ``response_error``
     - out
     - 1, 32, 1
     - acknowledge level and the held response
   * - settings and command pulses
     - out
     -
     - ``enable``, ``instance_number``, ``stage_*``, ``apply_command``, ``counter_clear``, ``clear_command``, ``stat_clear``, and ``eye_freeze`` in release 1.1
   * - status, events and counters
     - in
     -
     - ``framed``, ``apply_pending``, ``clear_busy``, the event pulses, ``hit_counts``, ``drop_counts``, and ``eye_frozen`` in release 1.1
   * - ``read_request``, ``read_index``, ``read_done``, ``read_data``
     - out, out, in, in
     - 1, 11, 1, 32
     - image reads through ``fme_eye``

``fme_apb`` runs on ``pclk`` with ``reset`` from the ``presetn`` synchronizer and
``core_in_reset`` from the ``rst_n`` synchronizer in the ``pclk`` domain. It has
the ``apb_*`` ports, drives ``request``, ``request_addr``, ``request_wdata`` and
``request_write``, synchronizes ``acknowledge`` itself and takes the held
``response_rdata`` and ``response_error``.

The wrappers have these ports: ``fme_sram_256x128``, ``fme_sram_256x64`` and
``fme_sram_256x32`` have ``clk``, ``chip_enable``, ``write_enable``,
``address[7:0]``, ``write_data`` and ``read_data``; ``fme_clock_gate`` has
``clk``, ``enable``, ``test_enable`` and ``gated_clk``; ``fme_sync`` (parameter
``WIDTH``) has ``clk``, ``d`` and ``q``; ``fme_reset_sync`` has ``clk``,
``async_reset_n`` and ``sync_reset_n``.
