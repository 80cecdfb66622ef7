str_lane, release 1.0 (run power-0)
===================================

Written by ``scripts/power_table.py`` from the sign-off run's ``power/instances.tsv``, ``layout/final.v`` and ``layout/final.def`` in ``build/signoff/base-power-lane``: 146074 instances, 54.03 mW in all.

.. list-table:: By kind (mW)
   :header-rows: 1

   * - kind
     - mW
     - share
   * - registers
     - 31.10
     - 57.6%
   * - clock gates
     - 0.01
     - 0.0%
   * - clock tree
     - 14.98
     - 27.7%
   * - logic
     - 4.25
     - 7.9%
   * - macros
     - 3.69
     - 6.8%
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
   * - u_delay_line
     - 11.58
     - 0.00
     - 6.32
     - 0.40
     - 1.77
     - 0.00
     - 20.08
   * - u_equalizer
     - 5.43
     - 0.00
     - 2.74
     - 1.95
     - 0.00
     - 0.00
     - 10.12
   * - u_search
     - 4.09
     - 0.00
     - 1.90
     - 0.04
     - 0.00
     - 0.00
     - 6.03
   * - u_correlator
     - 3.19
     - 0.00
     - 1.18
     - 0.99
     - 0.00
     - 0.00
     - 5.35
   * - u_fifo
     - 1.92
     - 0.00
     - 1.04
     - 0.10
     - 0.00
     - 0.00
     - 3.06
   * - u_framer
     - 1.67
     - 0.00
     - 0.72
     - 0.23
     - 0.00
     - 0.00
     - 2.63
   * - u_tap_store
     - 0.41
     - 0.00
     - 0.05
     - 0.03
     - 1.92
     - 0.00
     - 2.41
   * - u_regs
     - 1.40
     - 0.00
     - 0.55
     - 0.02
     - 0.00
     - 0.00
     - 1.97
   * - u_realign
     - 0.78
     - 0.00
     - 0.26
     - 0.02
     - 0.00
     - 0.00
     - 1.06
   * - u_capture
     - 0.60
     - 0.00
     - 0.20
     - 0.10
     - 0.00
     - 0.00
     - 0.90
   * - other
     - 0.00
     - 0.00
     - 0.00
     - 0.37
     - 0.00
     - 0.00
     - 0.37
   * - u_smp_reset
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
   * - u_core_reset
     - 0.01
     - 0.00
     - 0.00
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
   * - ``u_delay_line.buffer_word[][]``
     - 1920
     - 8.40
     - 4.37
   * - ``u_fifo.storage[][]``
     - 384
     - 1.62
     - 4.22
   * - ``u_correlator.accumulator[][]``
     - 504
     - 1.58
     - 3.14
   * - ``u_equalizer.queue[][]``
     - 288
     - 1.38
     - 4.78
   * - ``u_search.history[][]``
     - 576
     - 1.31
     - 2.27
   * - ``u_correlator.result[][]``
     - 504
     - 1.08
     - 2.14
   * - ``u_delay_line.output_data[][]``
     - 192
     - 0.96
     - 4.98
   * - ``u_search.g_prefix[].g_window.window_sum[]``
     - 408
     - 0.89
     - 2.19
   * - ``u_search.g_prefix[].g_window.best[]``
     - 408
     - 0.88
     - 2.15
   * - ``u_equalizer.pair_sum[][]``
     - 132
     - 0.78
     - 5.87
   * - ``u_delay_line.queue_first[][]``
     - 80
     - 0.46
     - 5.74
   * - ``u_delay_line.queue_last[][]``
     - 80
     - 0.46
     - 5.74
   * - ``u_framer.word_hold[]``
     - 48
     - 0.41
     - 8.46
   * - ``u_tap_store.read_data[]``
     - 64
     - 0.40
     - 6.21
   * - ``u_equalizer.rotated_word[]``
     - 64
     - 0.37
     - 5.72
