Fixed-point scorer agreement
============================

The fixed-point scorer of the specification (Vertex check) was compared with an exact floating-point scorer over 100,000 random three- and four-interaction events. The run took 39 s on one core::

    python3 model/compare_float.py --seed 1 --events 100000

Event set
---------

Photons of 662 keV (40%) and of a uniformly random energy between 1.3 and 4.4 MeV (60%) enter the top face of a CdZnTe crystal of 22 x 11 pixels at up to 60 degrees from the normal. The script assumes a 2 mm pixel pitch and a depth of 8 pitches, so depth 0 to 127 spans the crystal. Compton scattering follows Klein-Nishina, and photoelectric absorption and pair production are drawn from approximate attenuation coefficients entered in the script. A pair production deposits its energy less 1022 keV and ends the photon. Each deposit is given a Gaussian energy error of 2.8 keV at 662 keV, scaled with the square root of the energy, and deposits under 15 keV are lost. Hits are read out in pixel order and grouped by the model's splitter, and events with three or four interactions are kept. The 13.4 million photons gave 94,033 three-interaction and 5,967 four-interaction events, of which 77,892 were fully absorbed.

Scorers
-------

The fixed-point scorer is a vectorised copy of the lane arithmetic. The model scored every ordering of the first 2,000 events of each size again, and the run stops on any difference. None was found. The exact scorer takes the same integer positions and energies and the same weights (0x40 at both vertices), and computes cos(geometric) - cos(Compton) in double precision from real lengths. It squares, weights and sums the residuals and keeps the first ordering with the least score. A vertex with a zero length or a zero E E' gets the saturated residual 32767/4096 in both scorers. The shift-only scorer is the fixed-point scorer with the reciprocal replaced by 2^15, so that N = Rs >> 8.

Results
-------

.. list-table::
   :header-rows: 1

   * - Agreement with the exact scorer
     - Reciprocal table
     - Shift only
   * - First hit, every event
     - 99.38%
     - 95.42%
   * - First and second hit, every event
     - 99.27%
     - 94.35%
   * - First hit, three interactions
     - 99.35%
     - 95.48%
   * - First hit, four interactions
     - 99.73%
     - 94.57%
   * - First hit, 662 keV
     - 99.44%
     - 95.59%
   * - First hit, 1.3 to 4.4 MeV
     - 99.32%
     - 95.27%
   * - First hit, full absorption
     - 99.34%
     - 95.75%
   * - First-hit misses whose exact score is within 10% of the minimum
     - 54% of 624
     - 16% of 4,578

The reciprocal table cuts the events whose first hit changes from 4.6% to 0.6%. Most of the remaining difference comes from the floored pair lengths (11 bits, 1/64 pitch) rather than from the normalisation. A floating-point scorer given the precompute's floored lengths picks the same first hit as the fixed-point scorer in 99.90% of events. About half of the remaining misses are near ties, against a sixth for the shift-only scorer::

    FIGURE fixed_first_agreement 0.9938
    FIGURE shift_first_agreement 0.9542
    FIGURE floored_first_agreement 0.9940
    FIGURE fixed_floored_first_agreement 0.9990
    FIGURE exact_true_first 0.8323 of 47992
    FIGURE fixed_true_first 0.8307 of 47992

For context, on the 47,992 fully absorbed events whose interactions were not merged by the splitter, the exact scorer finds the true first interaction in 83.2% and the fixed-point scorer in 83.1%.

Not covered
-----------

The events enter the scorer as keV energies and depths, so the corrector, the tables and the packet path were not part of this run. Charge sharing, Doppler broadening, annihilation photons and fluorescence were not modelled, and the attenuation coefficients were not checked against a reference table. Only the reset weights were run. The four-interaction figures rest on 5,967 events. The run checks the model's arithmetic only. Whether the RTL matches the model is a separate check, made by the testbench with the vectors in tests/cases, and this run did not make it.
