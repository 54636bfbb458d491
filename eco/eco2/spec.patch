diff --git a/doc/interface.rst b/doc/interface.rst
index 5a10a49..5c0747d 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -182,8 +182,8 @@ Registers are 32 bits wide at word addresses. Fields not listed read as 0 and ig
    * - 0x000
      - ``ID``
      - RO
-     - 0x4657_4302
-     - Block identifier 0x465743 in [31:8] and version in [7:0], 2 since ECO 1.
+     - 0x4657_4303
+     - Block identifier 0x465743 in [31:8] and version in [7:0], 3 since ECO 2.
    * - 0x004
      - ``CTRL``
      - RW
@@ -312,10 +312,10 @@ Shot header:
      - Noise mean, 12.4.
    * - 1
      - [47:32]
-     - Mean absolute deviation, 12.4.
+     - Mean absolute deviation, 12.4, as measured (not floored).
    * - 1
      - [31:16]
-     - Threshold, 12.4.
+     - Threshold, 12.4, formed with the MAD floored at 0x0010.
    * - 1
      - [15:0]
      - Processing cycles of the previous finished shot (``LAST_SHOT_CYCLES`` at the time the header is written).
diff --git a/doc/specification.rst b/doc/specification.rst
index e1502e1..c8d44b2 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -17,10 +17,12 @@ The noise is estimated from the first 128 samples (beats 0 to 15). All divisions
 - The mean in 12.4 is S / 8.
 - D is the sum over samples 0 to 127 of the absolute difference between 16 times the sample and the mean (23 bits).
 - The mean absolute deviation (MAD) in 12.4 is D / 128.
-- The threshold in 12.4 is the mean plus K times MAD / 16, where K is ``NOISE_K.K`` (unsigned 4.4).
+- The threshold in 12.4 is the mean plus K times max(MAD, 0x0010) / 16, where K is ``NOISE_K.K`` (unsigned 4.4).
 
 A sample ``x`` is above the threshold when ``16*x`` is greater than the threshold.
 
+The MAD is floored at 0x0010 (1.0 code) before it is multiplied by K, since ECO 2. A shot whose first 128 samples are flat, such as the ADC's test pattern or a dark input on one code, has a MAD of 0. Without the floor its threshold equals the mean, every sample one code above the mean is marked, and the segmenter fills the shot with windows on single-code steps. The header still carries the measured MAD, and its threshold field carries the threshold formed with the floored MAD. A shot whose MAD is 0x0010 or more gives the same records in the same cycles as before ECO 2.
+
 Segmentation
 ~~~~~~~~~~~~
 
@@ -396,4 +398,6 @@ Release 2.1 changes the RTL for power only: the fit lane's register groups go be
 
 ECO 1 is a later functional change on the layout of the release 1.2 base. It adds the ``SATURATED`` bit to word 10 of the window record and ``STATUS.SATURATION_SEEN``, and raises the version in ``ID`` to 2. No other register changes. The change goes in on spare cells, so its two registers (the word-10 write of a saturated window and the flag) run on the free ``clk`` with a hold mux rather than behind a clock gate, and they sit on the scan chains of the spare flops that hold them.
 
+ECO 2 is a later functional change on the layout of release 2.1. It floors the MAD at 0x0010 where the threshold is formed (see Noise estimate) and raises the version in ``ID`` to 3. Nothing else changes. The floor acts between the MAD register and the multiplier of the threshold, so the header keeps the measured MAD. The change goes in on the spare cells of the release 2.1 layout, with no new register.
+
 .. include:: fit_engine.rst
diff --git a/model/fwc_model.py b/model/fwc_model.py
index ba26a56..0e2fd4f 100644
--- a/model/fwc_model.py
+++ b/model/fwc_model.py
@@ -10,6 +10,7 @@ BEAT_SAMPLES = 8
 SAMPLE_BITS = 12
 FULL_SCALE = 4095
 NOISE_SAMPLES = 128
+MAD_FLOOR = 0x0010
 WINDOW_SAMPLES = 48
 LAST_WINDOW_START = SHOT_SAMPLES - WINDOW_SAMPLES
 MAX_WINDOWS = 6
@@ -74,7 +75,7 @@ def noise_estimate(samples, k):
     mean = saturate(round_half_even(total, 8))
     deviation = sum(abs(16 * sample - mean) for sample in head)
     mad = saturate(round_half_even(deviation, 128))
-    threshold = saturate(mean + round_half_even(k * mad, 16))
+    threshold = saturate(mean + round_half_even(k * max(mad, MAD_FLOOR), 16))
     return mean, mad, threshold
 
 
