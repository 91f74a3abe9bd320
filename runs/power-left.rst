Power left after cancellation
=============================

Cause
-----

The power-left figures of the specification's Canceller section came from a model run whose set-up was
not in the repository, and they were not derived again when release 1.5 put the ramps into the
canceller's span and regeneration. They also did not say over which samples the power was taken.

Fix
---

``model/power_left.py`` cancels a noiseless full-length position report through the bit-exact
channelizer and canceller. The burst carries 4 stuffed bits, so its record holds 228 bits. It is sent at
4,000 on channel A with both ramps, as the burst model sends every burst, and recorded at 0 Hz with its
record start at the true centre of its first training bit. For each case the script prints the residual
Doppler estimate, the timing correction and the power left in the snapshot. That power is summed over
every sample of the snapshot, which holds only the burst, so it covers the whole transmission with its
ramps and pulse tails. The script also prints the power left over the record's inner bits, the samples
from the end of its first bit to the start of its last. A correction is held at zero by setting
``TIMING_LIMIT`` to 0 or by giving the CORDIC a zero angle. The script fails if the record is not 228 bits
long or if the canceller leaves a sample of its span unwritten.

``python3 model/power_left.py`` on the model of release 1.5 printed, in about 15 s:

.. code-block:: text

   burst                                estimate correction  transmission  inner bits
   residual 200 Hz                      200.1 Hz      -3/24        0.060%      0.061%
   residual 430 Hz                      429.9 Hz      -6/24        0.270%      0.273%
   residual 600 Hz                      600.1 Hz      -9/24        0.630%      0.639%
   residual 690 Hz                      689.9 Hz     -10/24        0.788%      0.798%
   residual 800 Hz                     -762.6 Hz     -12/24      100.002%     99.998%
   residual 200 Hz, timing held         200.1 Hz       0/24        0.008%      0.008%
   residual 430 Hz, timing held         429.9 Hz       0/24        0.009%      0.009%
   residual 600 Hz, timing held         600.1 Hz       0/24        0.008%      0.008%
   residual 690 Hz, timing held         689.9 Hz       0/24        0.010%      0.010%
   31/24 sample late                      0.2 Hz     -32/24        0.031%      0.031%
   56/24 sample late                      0.4 Hz     -48/24        0.525%      0.527%
   31/24 sample late, timing held         0.2 Hz       0/24        7.722%      7.821%
   56/24 sample late, timing held         0.4 Hz       0/24       23.063%     23.352%
   residual 116 Hz, doppler held          0.0 Hz      -2/24       99.747%     99.228%
   residual 3 Hz, doppler held            0.0 Hz       0/24        1.761%      1.647%

The specification now takes the transmission column, since that is what a weaker burst beneath finds
left. Now that the ramps are cancelled, the two columns differ by at most 0.52 point.

=================================================== ==================== ====================
figure                                              earlier text         release 1.5
=================================================== ==================== ====================
200 Hz: estimate, correction, power left            200.1 Hz, -3, 0.10%  200.1 Hz, -3, 0.06%
430 Hz                                              429.9 Hz, -7, 0.47%  429.9 Hz, -6, 0.27%
600 Hz                                              600.1 Hz, -12, 1.42% 600.1 Hz, -9, 0.63%
690 Hz                                              690.1 Hz, -14, 1.91% 689.9 Hz, -10, 0.79%
800 Hz                                              -762.6 Hz, -18, 100% -762.6 Hz, -12, 100%
up to 690 Hz, timing correction held at zero        below 0.01%          at most 0.01%
burst at a neighbouring hypothesis cancelled to     about -17 dB         about -21 dB
correction of a burst 31/24 sample late             34/24 (unsigned)     -32/24
power left, 31/24 and 56/24 sample late             0.18% and 0.86%      0.03% and 0.53%
the same without the timing state                   9% and 31%           7.7% and 23%
116 Hz, Doppler correction held at zero, removed    1.6% (sinc^2 rule)   0.25%
3 Hz left after the correction                      1.3% (rule, 21.2 ms) 1.8%
=================================================== ==================== ====================

Corrections are in 1/24 sample. The last two earlier figures were not model figures but the rules
sinc^2(df T) and (pi df T)^2 / 3 with T = 21.2 ms, which matches the 204 bits from the start flag to the
end flag.

The earlier model
-----------------

The same script was run on the model files of d9c9317, the commit before the span took in the ramps:

.. code-block:: text

   mkdir -p build/old
   for file in $(git ls-tree --name-only d9c9317 model/); do git show d9c9317:$file > build/old/${file#model/}; done
   cp model/power_left.py build/old/ && python3 build/old/power_left.py

It printed:

.. code-block:: text

   residual 200 Hz                      200.1 Hz      -2/24        2.279%      0.027%
   residual 430 Hz                      429.9 Hz      -3/24        2.313%      0.063%
   residual 600 Hz                      600.1 Hz      -3/24        2.314%      0.060%
   residual 690 Hz                      690.1 Hz      -4/24        2.386%      0.114%
   residual 800 Hz                     -762.6 Hz      -4/24      100.009%     99.998%
   residual 200 Hz, timing held         200.1 Hz       0/24        2.263%      0.008%
   residual 430 Hz, timing held         429.9 Hz       0/24        2.259%      0.009%
   residual 600 Hz, timing held         600.1 Hz       0/24        2.260%      0.008%
   residual 690 Hz, timing held         690.1 Hz       0/24        2.265%      0.009%
   31/24 sample late                      0.0 Hz     -32/24        2.279%      0.025%
   56/24 sample late                      0.2 Hz     -48/24        2.742%      0.504%
   31/24 sample late, timing held         0.0 Hz       0/24        9.848%      7.834%
   56/24 sample late, timing held         0.2 Hz       0/24       24.868%     23.344%
   residual 116 Hz, doppler held          0.0 Hz      -1/24       99.468%     99.237%
   residual 3 Hz, doppler held            0.0 Hz       0/24        3.939%      1.648%

This does not reproduce the earlier figures, so the earlier run was a different experiment. The five
Doppler estimates agree exactly. Below 0.01% with the timing correction held at zero holds only over the
inner bits, since the earlier canceller left the ramps, about 2.3% of the burst's power, in the
snapshot. The earlier figures were therefore most likely taken over the record's bits alone. The timing
corrections differ (-2 to -4 against -3 to -18), and the power left follows them. The bias of the
correction at a large residual depends on the burst's bits. In a loop over 60 full-length position reports
at 690 Hz, outside the script, it spread from -11/24 to +12/24 sample on the earlier model and from -11/24 to +10/24 on release
1.5, and none gave -14/24. Imposed as timing errors with the timing correction held at zero, the earlier
corrections of 3, 7, 12 and 14/24 leave 0.11%, 0.38%, 1.38% and 1.59% over the inner bits on the earlier
model, near the earlier 0.10%, 0.47%, 1.42% and 1.91%. The earlier burst's bits are not recorded, so its
corrections could not be repeated. The earlier 31% without the timing state lies nearer the 29.2% that
the earlier model gives for an error of 0.5 bit (62/24 sample) than the 24.9% for 0.45 bit.

Not checked
-----------

The figures rest on one burst, on channel A, at one carrier phase and one start fraction. Other messages
get other timing corrections at large residuals, and the specification says so. The 3 Hz case is a burst
3 Hz off with the Doppler correction held at zero, which stands for an estimate 3 Hz wrong. Nothing was
run on the RTL, and no testbench case checks these figures. The design review chapter's rows C1 and C2,
and its sinc^2(2.46) figure of 1.6%, still give the earlier figures.
