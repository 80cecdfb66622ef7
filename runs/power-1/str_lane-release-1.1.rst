str_lane, release 1.1 (run record-2)
====================================

Written by ``scripts/power_table.py`` from the sign-off run's ``power/instances.tsv``, ``layout/final.v`` and ``layout/final.def`` in ``build/signoff/str_lane``: 122315 instances, 32.96 mW in all.

.. list-table:: By kind (mW)
   :header-rows: 1

   * - kind
     - mW
     - share
   * - registers
     - 14.63
     - 44.4%
   * - clock gates
     - 1.86
     - 5.7%
   * - clock tree
     - 9.09
     - 27.6%
   * - logic
     - 3.70
     - 11.2%
   * - macros
     - 3.69
     - 11.2%
   * - other
     - 0.00
     - 0.0%

.. list-table:: By unit and kind (mW)
   :header-rows: 1

   * - unit
     - registers
     - clock gates
     - clock tree
     - logic
     - macros
     - other
     - all
   * - u_equalizer
     - 3.84
     - 0.16
     - 2.09
     - 1.86
     - 0.00
     - 0.00
     - 7.96
   * - u_delay_line
     - 2.20
     - 0.86
     - 2.34
     - 0.27
     - 1.77
     - 0.00
     - 7.43
   * - u_correlator
     - 2.32
     - 0.36
     - 0.92
     - 0.81
     - 0.00
     - 0.00
     - 4.41
   * - u_search
     - 1.56
     - 0.19
     - 1.39
     - 0.03
     - 0.00
     - 0.00
     - 3.16
   * - u_fifo
     - 1.88
     - 0.01
     - 0.96
     - 0.10
     - 0.00
     - 0.00
     - 2.94
   * - u_tap_store
     - 0.40
     - 0.00
     - 0.15
     - 0.00
     - 1.91
     - 0.00
     - 2.47
   * - u_framer
     - 0.95
     - 0.17
     - 0.47
     - 0.17
     - 0.00
     - 0.00
     - 1.76
   * - u_realign
     - 0.59
     - 0.01
     - 0.31
     - 0.02
     - 0.00
     - 0.00
     - 0.94
   * - u_capture
     - 0.60
     - 0.00
     - 0.18
     - 0.09
     - 0.00
     - 0.00
     - 0.87
   * - u_regs
     - 0.25
     - 0.09
     - 0.27
     - 0.04
     - 0.00
     - 0.00
     - 0.65
   * - other
     - 0.00
     - 0.00
     - 0.00
     - 0.31
     - 0.00
     - 0.00
     - 0.31
   * - u_core_reset
     - 0.01
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.02
   * - level
     - 0.01
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - u_corr_gate
     - 0.00
     - 0.00
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.01
   * - u_smp_reset
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - u_entry_gate
     - 0.00
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01

.. list-table:: The 15 register groups of most power
   :header-rows: 1

   * - registers
     - count
     - mW
     - uW each
   * - ``u_fifo.storage[][]``
     - 384
     - 1.63
     - 4.23
   * - ``u_correlator.accumulator[][]``
     - 504
     - 1.45
     - 2.88
   * - ``u_delay_line.buffer_word[][]``
     - 1920
     - 1.22
     - 0.64
   * - ``u_search.g_prefix[].g_window.window_sum[]``
     - 408
     - 0.89
     - 2.19
   * - ``u_equalizer.pair_sum[][]``
     - 132
     - 0.78
     - 5.88
   * - ``u_tap_store.read_data[]``
     - 64
     - 0.39
     - 6.12
   * - ``u_framer.word_hold[]``
     - 48
     - 0.38
     - 7.83
   * - ``u_correlator.result[][]``
     - 504
     - 0.37
     - 0.74
   * - ``u_equalizer.rotated_word[]``
     - 64
     - 0.36
     - 5.70
   * - ``u_equalizer.imag_low[][]``
     - 50
     - 0.31
     - 6.10
   * - ``u_equalizer.imag_high[][]``
     - 50
     - 0.30
     - 5.92
   * - ``u_equalizer.real_high[][]``
     - 50
     - 0.29
     - 5.88
   * - ``u_equalizer.real_low[][]``
     - 50
     - 0.29
     - 5.84
   * - ``u_capture.word_data[]``
     - 48
     - 0.25
     - 5.23
   * - ``u_delay_line.read_data[]``
     - 48
     - 0.25
     - 5.14
