Units and their connections
===========================

The chip top ``chinook_acq`` holds the pads, ``clock_reset`` and the units
below. All core-domain units share ``core_clk`` and the synchronised core
reset ``core_rst_n``. Widths follow ``NUM_ENGINES`` (``NE``, 2), which lives
in ``chinook_pkg``. Signals named ``*_pulse`` are high for one core cycle.

Front end and dispatch
----------------------

``adc_capture`` and the write side of ``adc_fifo`` run on ``adc_clk``. The
read side of ``adc_fifo`` loads one word per core cycle into its read
register, which is the first core-domain register of the record latency.
``baseline_restorer`` and ``pulse_detector`` work on one word (two samples)
per cycle. ``window_dispatch`` offers each window to the engines, keeps the
core-cycle stamp of each accepted window's first word for ``LAT_MAX``, and
reports which histogram copies still have windows in the engines.

Histogram, templates and BIST
-----------------------------

These units connect to the rest as follows.

``template_store``

=================== ===== ============ =============================================
port                dir   bits         meaning
=================== ===== ============ =============================================
``tpl_slot``        out   NE           per engine, E0 may start in the next cycle
``tpl_read``        in    NE           per engine, read request in its E3
``tpl_phase``       in    6*NE         per engine, phase in its E3
``tpl_row``         out   128          macro read data, straight from the macros
``wr_pulse``        in    1            host template write request
``wr_phase``        in    6
``wr_row``          in    128
``bist_*``          \-    \-           BIST command bus and results, see ``mbist``
=================== ===== ============ =============================================

``hist_update``

=================== ===== ============ =============================================
port                dir   bits         meaning
=================== ===== ============ =============================================
``ion_valid``       in    NE           engine ion outputs, bit e from engine e
``ion_count``       in    16*NE
``ion_centroid``    in    9*NE
``ion_time``        in    24*NE
``ion_copy``        in    NE
``even_*``, ``odd_*`` out \-           one update per bank per cycle: valid, copy, address (10 bits, bin / 2), value (16 bits)
``busy_copy``       out   2            updates of copy A (bit 0) or B (bit 1) still in flight here
``hist_drop_pulse`` out   1            a nonzero share above bin 2047
=================== ===== ============ =============================================

``hist_copy`` (two instances, ``COPY`` = 0 for A, 1 for B)

=================== ===== ============ =============================================
port                dir   bits         meaning
=================== ===== ============ =============================================
``even_*``, ``odd_*`` in  \-           updates from ``hist_update``, taken when the copy field matches ``COPY``
``busy``            out   1            an update is in the read-modify-write pipeline
``clear_start``     in    1            pulse: clear every bin (after reset)
``readout_start``   in    1            pulse: read out and clear every bin
``ro_valid``        out   1            read-out stream of bins 0 to 2047 in order
``ro_ready``        in    1
``ro_bin``          out   11
``ro_value``        out   32
``done``            out   1            clear or read-out finished, level until the next start
``bist_*``          \-    \-           BIST command bus and results
=================== ===== ============ =============================================

``frame_control``

=================== ===== ============ =============================================
port                dir   bits         meaning
=================== ===== ============ =============================================
``acq_on``          in    1            acquisition enabled and allowed
``marker_pulse``    in    1            a marker word was read from the ADC FIFO
``frame_len``       in    16
``inflight``        in    2            copy A or B still has windows in the engines or updates in flight
``copy_done``       in    2            ``done`` of each copy
``active_copy``     out   1            copy tagged onto new windows
``clear_start``     out   2            per copy
``readout_start``   out   2            per copy
``ro_copy``         out   1            copy being read out
``ro_frame``        out   16           frame number of the read-out
``clear_done``      out   1            both copies cleared after reset
``readout_busy``    out   1
``frame_ready_pulse`` out 1            a frame's read-out has entered the output path
``frame_ovr_pulse`` out   1
``frame_swap_pulse`` out  1            counts FRAME_COUNT
=================== ===== ============ =============================================

``mbist``

=================== ===== ============ =============================================
port                dir   bits         meaning
=================== ===== ============ =============================================
``start_pulse``     in    1            start request, already qualified
``fault``           in    10           ``BIST_FAULT``
``busy``            out   1
``done``            out   1            level, set at the end, cleared by the next start
``fail``            out   10
``cycles``          out   32
``cmd_*``           out   \-           command bus to the collars
``collar_fail``     in    10           sticky fail bit from each collar
=================== ===== ============ =============================================

Each macro wrapper holds its collar, which drives the macro's own BIST ports
from the command bus and compares the read data. ``BIST_EN`` of every macro
comes from one register in ``mbist``.

Output path, SPI and registers
------------------------------

``rec_fifo`` takes one 64-bit record per write in the core domain.
``frame_fifo`` builds histogram packets from the read-out stream. ``out_ddr``
in the host domain arbitrates records first at packet boundaries and
launches every bit on both edges. ``spi_slave`` runs on ``spi_sclk`` and
``reg_file`` in the core domain holds the registers and counters of the
interface specification.
