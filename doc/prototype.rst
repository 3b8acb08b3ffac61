DDRS prototype filter
=====================

The analysis and synthesis banks share one real, symmetric lowpass prototype
h[l] of 8T 12-bit coefficients with sum 2^13. With the formulas of the
specification, the bank at zero delay gives

    y[n] = 2^-21 sum over p of x'[n - 8p] sum over j of h[c + 4j] h[c + 4j + 8p]

for the input sample that output n reconstructs, where c is fixed by n modulo
4. The bank is therefore a tight frame, and reconstructs exactly, when every
polyphase component e_c[j] = h[4j + c] (c = 0 .. 3) has the autocorrelation
2^21 at lag 0 and zero at every other even lag. Because h is symmetric, the
components 2 and 3 are the reversed components 1 and 0, which leaves 2T
quadratic equations on 4T free coefficients.

Design method
-------------

The coefficients are designed in floating point by constrained least squares.
Each step minimizes the weighted stopband energy beyond pi/4 (62.5 MHz from the
subband centre at the 500 MS/s input rate, where a subband at 125 MS/s starts
to alias) subject to the linearized frame equations and the sum. The weights
are updated after each step towards an equiripple stopband (Lawson), and the
best iterate after a Newton polish of the equations is kept, over several
Kaiser-windowed sinc starting points. The result is rounded to integers, the
sum is restored to 2^13, and a search over moves of +1 and -1 on two
coefficient pairs, which keeps the sum and the symmetry, minimizes the
reconstruction error plus 0.1 times the squared stopband peak.

The coefficients are produced by ``python3 model/design_prototype.py``, which
writes ``model/prototype.json``, and are listed in the RTL package by
``python3 model/gen_tables.py``. The figures below are printed by
``python3 model/design_prototype.py --figures``.

Figures
-------

Ripple is taken over 15.625 MHz either side of the subband centre, and
attenuation from 62.5 MHz outward. The floating-point error is the mean
squared reconstruction error of the bank with the integer coefficients for
white input. The bit-exact error is that of the model output, a 12-bit
integer, for Gaussian input of 450 rms per part.

.. list-table:: Prototype figures
   :header-rows: 1

   * - T
     - Length
     - Ripple (dB)
     - Attenuation (dB)
     - Error, floating point (dB)
     - Error, bit-exact (dB)
   * - 4
     - 32
     - 0.28
     - 40.0
     - -68.8
     - -70.0
   * - 5
     - 40
     - 0.16
     - 53.6
     - -68.8
     - -71.9
   * - 6
     - 48
     - 0.13
     - 57.2
     - -73.2
     - -84.3
   * - 7
     - 56
     - 0.09
     - 58.4
     - -71.7
     - -78.6
   * - 8
     - 64
     - 0.08
     - 61.3
     - -69.4
     - -74.0

Band edge
---------

Subband 4 is centred at -218.75 MHz, and its transition band reaches across
the band edge at 250 MHz, where a tone at f and a tone at f - 500 MHz give
the same samples. The rotator takes the share of subband 4 as a negative
frequency, so for a tone above about 231 MHz that share is rotated by a phase
that is wrong by 4 tau cycles, and the gain depends on the delay. The same
holds for subband 3 and tones below -231 MHz. The table gives the smallest and
largest gain of a tone of either sign at T = 6, over delays from 10.0 to
10.21875 that cover a whole cycle of 4 tau. Below 231 MHz the spread comes from
the cubic interpolator for tones away from a subband centre.

.. list-table:: Gain near the band edge at T = 6
   :header-rows: 1

   * - Tone (MHz)
     - Smallest gain
     - Largest gain
   * - 200
     - 0.975
     - 1.000
   * - 218.75
     - 1.000
     - 1.000
   * - 225
     - 0.999
     - 1.000
   * - 230
     - 0.987
     - 1.000
   * - 235
     - 0.930
     - 1.000
   * - 240
     - 0.764
     - 1.000
   * - 245
     - 0.443
     - 1.000
