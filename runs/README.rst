Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty unless a record says otherwise.
WNS and TNS are in ps, area is the standard-cell area in um2 (macros excluded).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - synthesis, COEF_W = 18
     - synthesis
     - +8 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 12,042
     - synth_trial.rst
   * - synthesis, COEF_W = 20
     - synthesis
     - +9 (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 12,261
     - synth_trial.rst
