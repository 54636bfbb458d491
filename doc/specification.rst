KAMPALA-FWC specification
=========================

KAMPALA-FWC is the full-waveform echo compressor of the green channel of an airborne bathymetric lidar digitizer. It takes one shot of 2,048 samples, finds up to six echo windows in it, fits one Gaussian to each window by four damped Gauss-Newton iterations, and streams the fitted parameters with the raw window samples on AXI4-Stream. It is one flat IHP SG13G2 block, top module ``kampala_fwc``, clocked at 140 MHz. The IR channel's sample bus passes through it from west to east. Ports, registers and record formats are given in the interface note. This note gives the processing, the structure and the budgets.

Shot processing
---------------

A shot is 256 beats of eight 12-bit samples, one beat per ``clk`` cycle when ``adc_valid`` is high, and shots arrive at most every 4,000 ``clk`` cycles (35 kHz). Samples are numbered 0 to 2,047 in arrival order, sample ``8*b+i`` being sample ``i`` of beat ``b``. Every result below is a function of the shot's samples and of the configuration copied when the shot was accepted, never of timing.

Noise estimate
~~~~~~~~~~~~~~

The noise is estimated from the first 128 samples (beats 0 to 15). All divisions below round half to even, and every result saturates at 0xFFFF.

- S is the sum of samples 0 to 127 (19 bits).
- The mean in 12.4 is S / 8.
- D is the sum over samples 0 to 127 of the absolute difference between 16 times the sample and the mean (23 bits).
- The mean absolute deviation (MAD) in 12.4 is D / 128.
- The threshold in 12.4 is the mean plus K times MAD / 16, where K is ``NOISE_K.K`` (unsigned 4.4).

A sample ``x`` is above the threshold when ``16*x`` is greater than the threshold.

Segmentation
~~~~~~~~~~~~

Let G be ``CTRL.GUARD``, taken as 8 when the written value is larger.

- A sample is marked when it is above the threshold.
- A sample is in a region when a marked sample lies within G samples of it on either side, within the shot. Regions are the maximal runs of consecutive samples in a region. Runs whose guard bands overlap or touch therefore form one region, and a region at the first or last sample of the shot is cut there.
- A region from sample ``s`` to sample ``e`` gives ceil((e - s + 1) / 48) windows. Window ``j`` of the region starts at ``s + 48*j``, clamped to at most 2,000 so that every window holds 48 samples of the shot.
- Windows are numbered in sample order over the whole shot. With six or fewer, all are kept. With more than six, the first five and the last one are kept, and the header's overflow flag is set. The kept windows are renumbered 0 to 5 in the same order.
- Labels: a shot with one window labels it surface. Otherwise the first window is surface, the last is bottom, and the others are water column.
- The peak of a window is the largest sample in the part of its region that the window covers, that is, from the larger of the window start and ``s`` to the smaller of the window end and ``e``. The peak position is the first sample holding that value, counted from the window start (0 to 47).

Keeping the first five windows and the last one keeps the surface and the sea bed in a shot with many water-column returns, which is what the depth measurement needs. A long region, as in shallow turbid water, is split into consecutive windows so that no part of it is lost.

Fit
~~~

Each window is fitted as the fit engine chapter below describes, starting from its peak and peak position, with the noise mean of the shot and the width settings copied with the shot.

Records and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~

When the analysis of a shot is complete, its header is written into the output FIFO. Each window's record follows. A window's fit starts only when its 12 words are free in the FIFO, so no record stalls halfway. With a full FIFO the fit engine waits, the banks stay owned, and later shots are dropped and counted. No sample of an accepted shot is ever lost.

.. include:: fit_engine.rst
