r07: carrier acquisition near 45 degrees
========================================

The model at r02 lost about half of the bursts between 41 and 49.5 degrees of
carrier phase (at 45.0 degrees 2 of 8 locked), and 2 to 4 of 8 at 1.5 to 2
samples of timing offset. Carrier phase is uniform in service, so about 4% of
good bursts came out unlocked, and a dump that holds one neither forms nor
moves the floor. The bench had not shown it, because the case generator drew
host phases within 25 degrees of a quadrant and skipped seeds that did not
lock.

Cause
-----

The loop step reaches the rotator two symbols late, through two registers used
in turn. A loop that starts about 45 degrees from the carrier then settles
into a stable swing of period two across the slicer's boundary: at 45 degrees
the NCO swung between +4.9 and -4.7 degrees for the whole burst. The timing
offset case is a different cause: a strobe 1.5 samples or more off can slip
one symbol, which moves the unique word.

Fix
---

During the 16-symbol head start only even symbols write a loop step, so each
step is computed at the phase the one before it left, and the loop moves off
the boundary. The loop keeps its 7 registers. The unique word is sought at
P, P-1 and P+1, which catches the slip. The bit-exact model changed first,
then the RTL (563 more cells and 76 registers in the demodulator, synthesized
alone). The change was reviewed as the plan was (design review, section
Demodulator change), and the answers to that review set the stated ranges.

Figures
-------

``tests/acquisition.py`` draws bursts uniformly over the whole circle, +/-2
samples of timing, host 300 to 1,000, 25 to 42 dB and, after the review,
+/-2e-3 cycles a sample of carrier offset.

.. list-table::
   :header-rows: 1

   * - Run
     - Within 1 sample
     - 1 to 2 samples
   * - model of c7d2aa8, 4,000 bursts, no offset
     - 1,940 of 1,948
     - 1,673 of 2,052 (81.5%)
   * - model of ab2e755, same 4,000 bursts
     - 1,948 of 1,948
     - 2,046 of 2,052 (99.7%)
   * - model of 6017060, 20,000 bursts, seed 1, offset drawn
     - 99.94%
     - 99.25%
   * - the same, 100,000 bursts
     - 99.93% (95% bound 99.90%)
     - average over the band, 98.99% from 1.75 to 2

The script fails below 99.8% within 1 sample or 99% from 1 to 2 samples, and
``make signoff`` runs it. The case generator now draws host phases over the
whole circle and stops on any burst that is meant to lock and does not; the
demodulator's unit bench adds 44, 45 and 46 degrees, +/-2 samples, and bursts
of 129 and 132 symbols.

Left open: the stated rates hold only at loop gains Kp 3 with Ki 6 to 8 and a
unique word at symbol 56 to 112, and the estimate's accuracy under a carrier
offset is not measured.
