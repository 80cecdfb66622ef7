str_top's own cells and SRAMs, release 1.1 (run record-2)
=========================================================

Written by ``scripts/power_table.py`` from the sign-off run's ``power/instances.tsv``, ``layout/final.v`` and ``layout/final.def`` in ``build/signoff/str_top``: 95844 instances, 21.16 mW in all.

.. list-table:: By kind (mW)
   :header-rows: 1

   * - kind
     - mW
     - share
   * - registers
     - 8.83
     - 41.7%
   * - clock gates
     - 0.94
     - 4.4%
   * - clock tree
     - 6.44
     - 30.4%
   * - logic
     - 2.14
     - 10.1%
   * - macros
     - 2.82
     - 13.3%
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
     - 2.29
     - 0.42
     - 1.25
     - 0.43
     - 0.00
     - 0.00
     - 4.39
   * - u_pkt_decoder
     - 2.70
     - 0.15
     - 1.46
     - 0.05
     - 0.00
     - 0.00
     - 4.36
   * - u_fft_arbiter
     - 1.97
     - 0.11
     - 0.98
     - 0.28
     - 0.00
     - 0.00
     - 3.33
   * - u_reorder3
     - 0.47
     - 0.06
     - 0.67
     - 0.06
     - 0.69
     - 0.00
     - 1.94
   * - u_reorder0
     - 0.47
     - 0.06
     - 0.48
     - 0.02
     - 0.72
     - 0.00
     - 1.74
   * - u_reorder1
     - 0.46
     - 0.06
     - 0.46
     - 0.02
     - 0.71
     - 0.00
     - 1.71
   * - u_reorder2
     - 0.47
     - 0.06
     - 0.45
     - 0.03
     - 0.70
     - 0.00
     - 1.70
   * - other
     - 0.00
     - 0.00
     - 0.42
     - 1.25
     - 0.00
     - 0.00
     - 1.67
   * - u_lane2
     - 0.00
     - 0.00
     - 0.22
     - 0.00
     - 0.00
     - 0.00
     - 0.22
   * - u_lane0
     - 0.00
     - 0.00
     - 0.07
     - 0.00
     - 0.00
     - 0.00
     - 0.07
   * - u_reset_sync
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.01
   * - u_lane3
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - u_lane1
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
   * - ``u_pkt_decoder.status_word[]``
     - 128
     - 0.69
     - 5.36
   * - ``u_tone_merge.port_data[]``
     - 104
     - 0.59
     - 5.68
   * - ``u_tone_merge.dmp_data[]``
     - 64
     - 0.44
     - 6.87
   * - ``u_tone_merge.skid_data[]``
     - 64
     - 0.43
     - 6.77
   * - ``u_fft_arbiter.tone_pair[]``
     - 64
     - 0.41
     - 6.47
   * - ``u_fft_arbiter.tone_data_q[]``
     - 64
     - 0.40
     - 6.31
   * - ``u_pkt_decoder.answer_data[]``
     - 64
     - 0.37
     - 5.75
   * - ``u_pkt_decoder.cfg_wdata[]``
     - 64
     - 0.32
     - 5.05
   * - ``u_fft_arbiter.skid_data[]``
     - 48
     - 0.32
     - 6.60
   * - ``u_fft_arbiter.fft_smp_data[]``
     - 48
     - 0.32
     - 6.59
   * - ``u_tone_merge.pair_beat[]``
     - 256
     - 0.25
     - 0.96
   * - ``u_pkt_decoder.response_word0[]``
     - 32
     - 0.18
     - 5.75
   * - ``u_pkt_decoder.response_header[]``
     - 32
     - 0.18
     - 5.53
   * - ``u_pkt_decoder.pkt_out_data[]``
     - 32
     - 0.17
     - 5.42
   * - ``u_pkt_decoder.skid_data[]``
     - 32
     - 0.17
     - 5.39
