Reference model
===============

The reference model is a Python 3 package (``model/chinook``) that computes
what Chinook-ACQ produces for a given ADC stream, bit for bit, without any
timing. It follows the rules of the Chinook-ACQ interface, sections Signal
processing and Host link, and of the Fit engine description, sections One
iteration and Record. It needs numpy and nothing else. The testbenches do not
run it. They read the stimuli and expected results that ``model/gen_cases.py``
writes under ``tests/cases``.

=================== ============================================================
module              contents
=================== ============================================================
``template.py``     single-ion pulse shape, the 64 template rows, row packing
``engine.py``       one fit iteration, a whole window, the 64-bit record
``frontend.py``     baseline restorer, timestamps and window opening over ADC words
``histogram.py``    count split, bin update with saturation and the bin-2047 drop, frame swap
``link.py``         record words and histogram packets on the host link
``__init__.py``     register settings and ``run_chip``, which joins the units above
=================== ============================================================

Running it
----------

.. code-block:: sh

   python3 model/gen_cases.py
   python3 model/test_model.py

The first command rewrites every file under ``tests/cases`` and prints their
sizes. It uses fixed seeds, so a second run gives identical files. It also
checks its own scenarios as it goes (see Chip scenarios) and stops with an
assertion if a change breaks one of them. ``python3 model/gen_cases.py
--trace N`` prints the iterations of engine window ``N`` instead, and
``--stress`` takes the window from the stress set. The second command runs the
self-checks and also works under pytest. They cover the invariants the RTL
relies on: the residual at the peak becomes 0, the two shares of an ion add up
to its count, windows never overlap, the phase stays within 0 to 63, and the
frame swaps on marker ``FRAME_LEN + 1``.

Pulse and template
------------------

We model the single-ion pulse as a Gaussian with a sigma of 1.2 samples (2.8
samples full width at half maximum) and a 4% undershoot that starts 1.5
samples after the maximum and peaks 2 samples later. One ion is 240 ADC LSB
high when its maximum falls on a sample, so the peak sample height ``H`` runs
from 220 LSB (phases 0 and 63) to 240 LSB (phase 32), and the reciprocal
``R = round(2**22 / H)`` from 17476 to 19061. Taps are normalised to
``T[3] = 4096`` and rounded half up. The chip testbench loads the same rows
as the engine testbench.

In the ADC streams the baseline sits at 80 LSB with noise of 1 LSB rms, and
each ion's height is scaled by a gain drawn between 0.7 and 1.3.

Engine cases
------------

``tests/cases/engine`` holds one set for the realistic template and
``tests/cases/engine/stress`` a second set in the same format. Window ``n`` is
the ``n``-th data line of ``windows.hex``. Comment lines name the group of
windows that follows.

================== ================================================================
file               contents, one value per line in hex
================== ================================================================
``templates.hex``  64 rows of 128 bits, phase 0 first
``fit_min.hex``    the ``FIT_MIN`` value, 18 bits
``windows.hex``    ``{3'b0, copy, time[23:0], samples[95:0]}``, sample ``i`` in bits ``12*i+11:12*i``
``ions.hex``       ``{window[15:0], 7'b0, centroid[8:0], count[15:0], 16'b0}``, every ion in order
``records.hex``    the record of each window, with ``eng`` and ``seq`` zero
``summary.txt``    number of windows, ions, saturated windows, edge windows and so on
================== ================================================================

The main set (405 windows, ``FIT_MIN`` 32) contains single ions on every peak
index across the phase range, pile-ups of two to four ions at separations from
0.3 to 4 samples, windows with every sample below ``FIT_MIN``, a peak exactly
at ``FIT_MIN``, ties on the peak value, full-scale patterns, the three windows
that reach phase 0, and random windows. Every phase is read at least once.

With a realistic template no residual can saturate. We therefore added the
stress set (64 windows, ``FIT_MIN`` 1), whose template has taps at the limits
of the 14-bit range and reciprocals up to 65535. It saturates residuals in 7
windows and ion counts in 11. Note that ``pu = min(p, 65535)`` never clamps
from 12-bit samples, because a subtraction can at most triple the peak, so the
fourth peak is at most 27 x 2047 = 55269.

Chip scenarios
--------------

Each scenario in ``tests/cases/chip`` has these files:

====================== ============================================================
file                   contents
====================== ============================================================
``adc_NAME.hex``       one ADC word per line, ``{marker, data[19:0]}``, 6 hex digits
``regs_NAME.hex``      register writes before the run, ``{addr[7:0], data[31:0]}``
``records_NAME.hex``   expected records in order, ``eng`` and ``seq`` zero
``hist_NAME.hex``      2048 bins of each completed frame, in swap order
``NAME.txt``           counts and expected counter values
``templates.hex``      the 64 template rows the bench loads over SPI, for every scenario
====================== ============================================================

The testbench writes the registers and loads the template before it starts the
ADC stream, and waits for ``STATUS.CLEAR_DONE``. It sets ``CTRL.ACQ_EN`` at
word ``acq_en_word`` of the stream. The model treats acquisition as enabled
from that word on, and the stream is quiet around it, so any word from
``acq_en_first`` to ``acq_en_last`` gives the same results (the generator
checks both ends). After the last word the bench drives ``idle_word`` with the
marker low until every expected frame has been read out.

The model takes every window into an engine and finishes every read-out
before the next swap. No window completes within 4 words of a swap marker,
because its copy bit would then depend on the pipeline timing.

============ =====================================================================
scenario     purpose
============ =====================================================================
``workload`` a pulse train at one window per 16 core cycles (27.24 samples), a marker every 1020 words, ``FRAME_LEN`` 10, three frames read out, no drop allowed
``dense``    pulses every 6 to 14 samples, so windows are dropped at dispatch
``hist``     ions on bins 1022 to 1024 and 2046 to 2048, ions past bin 2047, a window before the first marker, windows that straddle a marker, peaks that clip the ADC, and repeated updates of the same bins from both engines
============ =====================================================================

A workload frame lasts 102 us. Its read-out is 256 packets of 18 words at
100 Mword/s, which is 46 us, and the records take 4 words every 136.2 ns, 29%
of the link, so the read-out takes about 65 us and ``FRAME_OVR`` stays 0 while
``host_ready`` is high.

In the dense scenario the model cannot know which windows are dropped.
``records_dense.hex`` holds the record of every detected window. The bench
checks that the records it receives are a subsequence of it, and that
``WIN_COUNT + WIN_DROP`` equals ``windows``. No frame swaps there, so there is
no histogram file.

In the hist scenario the first ion of each short-extraction window lands on
the bins of the third ion of the window before, which the other engine fits
a few cycles earlier. ``same_bin_pairs`` counts these windows.

The summary has one ``key value`` pair per line, apart from ``frame`` lines.

========================== ==============================================================
key                        meaning
========================== ==============================================================
``adc_words``              lines in ``adc_NAME.hex``
``acq_en_word``            word from which the model has acquisition enabled
``acq_en_first``           first enable word with the same results
``acq_en_last``            last enable word with the same results
``idle_word``              ADC word to drive after the stream
``markers``                markers with acquisition enabled
``windows``                windows detected, one record each
``min_window_spacing``     smallest distance between window starts, in samples
``ions``                   ions in all windows (not in dense)
``frames``                 completed frames, lines in ``hist_NAME.hex`` / 2048
``frame N C W``            frame number ``N`` in its packets, copy ``C`` (0 = A), swap marker at word ``W``
``same_bin_pairs``         hist only, see above
upper-case names           expected register values at the end of the run
========================== ==============================================================

The frame number ``N`` is the value of ``FRAME_COUNT`` after the swap that
ended the frame, so the first frame is 1.

What the model leaves out
-------------------------

The model has no timing. Dispatch drops, ``FRAME_OVR``, ``REC_DROP``,
``LAT_MAX``, the engine field and the sequence number of a record, and the
order of records and packets on the link are left to the testbench. It does
not model ``FE_RST``, ``OUT_RST``, SPI, BIST or template writes during
acquisition. ``FIT_MIN`` below 0 is refused, because the phase and the scale
are not defined for a negative peak. Bin saturation at 2^32 - 1 is covered by
the self-checks only, since from the ADC a single bin would need several
million ions to reach it.
