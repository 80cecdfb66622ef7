str_top's own cells and SRAMs, release 1.0 (run power-0)
========================================================

Written by ``scripts/power_table.py`` from the sign-off run's ``power/instances.tsv``, ``layout/final.v`` and ``layout/final.def`` in ``build/signoff/base-power-top``: 101033 instances, 27.68 mW in all.

.. list-table:: By kind (mW)
   :header-rows: 1

   * - kind
     - mW
     - share
   * - registers
     - 13.76
     - 49.7%
   * - clock gates
     - 0.01
     - 0.0%
   * - clock tree
     - 8.75
     - 31.6%
   * - logic
     - 2.34
     - 8.4%
   * - macros
     - 2.82
     - 10.2%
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
   * - u_tone_merge
     - 3.88
     - 0.00
     - 1.79
     - 0.54
     - 0.00
     - 0.00
     - 6.20
   * - u_pkt_decoder
     - 3.52
     - 0.00
     - 2.01
     - 0.07
     - 0.00
     - 0.00
     - 5.59
   * - u_fft_arbiter
     - 2.17
     - 0.00
     - 1.39
     - 0.33
     - 0.00
     - 0.00
     - 3.89
   * - u_reorder0
     - 1.05
     - 0.00
     - 0.86
     - 0.04
     - 0.72
     - 0.00
     - 2.66
   * - u_reorder3
     - 1.05
     - 0.00
     - 0.74
     - 0.06
     - 0.69
     - 0.00
     - 2.55
   * - u_reorder1
     - 1.05
     - 0.00
     - 0.62
     - 0.04
     - 0.71
     - 0.00
     - 2.42
   * - u_reorder2
     - 1.04
     - 0.00
     - 0.64
     - 0.04
     - 0.70
     - 0.00
     - 2.42
   * - other
     - 0.00
     - 0.00
     - 0.42
     - 1.22
     - 0.00
     - 0.00
     - 1.64
   * - u_lane2
     - 0.00
     - 0.00
     - 0.23
     - 0.00
     - 0.00
     - 0.00
     - 0.23
   * - u_lane0
     - 0.00
     - 0.00
     - 0.06
     - 0.00
     - 0.00
     - 0.00
     - 0.06
   * - u_reset_sync
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - u_lane1
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - u_lane3
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00

.. list-table:: The 15 register groups of most power
   :header-rows: 1

   * - registers
     - count
     - mW
     - uW each
   * - ``u_tone_merge.pair_beat[]``
     - 256
     - 1.34
     - 5.23
   * - ``u_pkt_decoder.status_word[]``
     - 128
     - 0.69
     - 5.36
   * - ``u_reorder3.fifo_data[]``
     - 128
     - 0.67
     - 5.20
   * - ``u_reorder1.fifo_data[]``
     - 128
     - 0.67
     - 5.20
   * - ``u_reorder2.fifo_data[]``
     - 128
     - 0.66
     - 5.18
   * - ``u_reorder0.fifo_data[]``
     - 128
     - 0.66
     - 5.17
   * - ``u_tone_merge.port_data[]``
     - 104
     - 0.61
     - 5.83
   * - ``u_tone_merge.held_data[]``
     - 104
     - 0.55
     - 5.24
   * - ``u_tone_merge.dmp_data[]``
     - 64
     - 0.45
     - 6.98
   * - ``u_tone_merge.skid_data[]``
     - 64
     - 0.43
     - 6.69
   * - ``u_fft_arbiter.tone_pair[]``
     - 64
     - 0.42
     - 6.53
   * - ``u_fft_arbiter.tone_data_q[]``
     - 64
     - 0.41
     - 6.33
   * - ``u_pkt_decoder.answer_data[]``
     - 64
     - 0.37
     - 5.75
   * - ``u_fft_arbiter.fft_smp_data[]``
     - 48
     - 0.33
     - 6.80
   * - ``u_pkt_decoder.cfg_wdata[]``
     - 64
     - 0.32
     - 5.04
