017 Power breakdown of release 1.1
==================================

Release 1.2 must take at least 15% less power than 1.1 at the sustained
workload, that is at most 51.7 mW against 60.806 mW, 9.1 mW less. This run
takes 1.1's power apart before anything is changed, to find where that
power goes and which of it is avoidable.

The layout is release 1.1's: ``make synth pnr-final eco-final`` on a clean
clone of commit 48f0986, and the ECO variant's DEF
(``build/flow/results/ihp-sg13g2/mikulov_ssc/eco/6_final.def``). Its two
power runs are sign-off 1.6d's ``signoff run signoff/mikulov_ssc_eco.toml
--only power`` (the workload, ``test=workload``, mode func, corner
slow_1p08V_125C, 552,951 ns) and ``signoff run
signoff/mikulov_ssc_eco_bist.toml --only power`` (the memory BIST activity),
with their folders in ``build/signoff/eco_power`` and ``build/signoff/eco_bist_power``
of that clone:

.. code-block:: text

   total   PASS  60.81 mW on the run test=workload, mode func, corner slow_1p08V_125C
   annotated PASS 100 % (at least 95), of 169471 pins
   note: activity comes from a run without cell delays, so glitch power is left out
   power_mw 60.806 (workload), 67.253 (memory BIST)

``scripts/power_breakdown.py`` (``make power-breakdown POWER_RUN=...
POWER_BIST_RUN=...``) read both folders with the kit's slow-corner Liberty.
The instances add up to the report's total, and the sign-off command's
groups to its group figures, to the last digit shown. Adding up ½·C·V²·TR
over all 45,641 nets from the SPEF (C_UNIT 1.12 pF) and the Liberty pin
capacitances gives 12.199 mW, against the report's 12.297 mW of switching
power, and matches the timer's switching power of each top net's driver
within 0.001 mW. The clock-pin split of the registers is an estimate: for
each flop, the Liberty internal_power groups of the CLK pin at a 0.15 ns
slew, weighted by their when conditions as the timer weights them, times the
CLK toggle rate. For the registers that hold their value every cycle
(u_regs) this estimate comes to 98% of their internal power. The timer's
own per-pin figures, its slews and glitch power were not measured.

Breakdown
---------

.. code-block:: text

   Power breakdown of build/signoff/eco_power
   sign-off 1.6d, configuration mikulov_ssc_eco, power_mw 60.806 mW; instances.tsv adds up to 60.806 mW (161870 instances)
   BIST run build/signoff/eco_bist_power: configuration mikulov_ssc_eco_bist, power_mw 67.253 mW; instances.tsv 67.253 mW
   workload 552951 ns; every-cycle clock: 2.8e+08 toggles/s; powers in mW

   A. By unit (rows add up to the instances total; 'of which' lines are parts of the row above)
   row                                            insts  flops  internal  switching  leakage   total   share  BIST total  BIST share
   --------------------------------------------  ------  -----  --------  ---------  -------  ------  ------  ----------  ----------
   u_context: sample writer                        1672   1664     5.011      0.057    0.005   5.073    8.3%       5.044        7.5%
   u_context: symbol writer                         568    560     0.798      0.003    0.002   0.803    1.3%       0.803        1.2%
   u_context: dump writer                           672    664     1.845      0.008    0.002   1.856    3.1%       1.901        2.8%
   u_context: moment writer                         368    360     0.683      0.000    0.001   0.684    1.1%       0.686        1.0%
   u_context: engine writer                        1168   1160     0.561      0.004    0.004   0.569    0.9%       0.573        0.9%
   u_context: weight writer                          56     48     0.004      0.000    0.000   0.004    0.0%       0.004        0.0%
   u_context: read path                            2945    358     2.597      0.758    0.002   3.357    5.5%       3.351        5.0%
   u_pipeline                                      6206   2084    14.898      2.191    0.009  17.098   28.1%      17.111       25.4%
   u_engine                                        4037    317     1.492      0.236    0.003   1.732    2.8%       1.739        2.6%
   u_snr                                           1685    160     0.926      0.256    0.001   1.183    1.9%       1.159        1.7%
   u_fifos: SRAM macros                               8      0     0.844      0.001    0.008   0.852    1.4%       5.924        8.8%
   u_fifos: u_ram wrappers                         1934    512     2.215      0.007    0.002   2.224    3.7%       2.195        3.3%
   u_fifos: u_collar BIST collars                   659    168     0.805      0.000    0.001   0.806    1.3%       0.836        1.2%
   u_fifos: rest                                   3097    709     2.897      0.078    0.003   2.978    4.9%       3.023        4.5%
   u_align                                           89     18     0.074      0.000    0.000   0.075    0.1%       0.074        0.1%
   u_combiner                                      3248    299     1.415      0.036    0.002   1.453    2.4%       1.423        2.1%
   u_output: SRAM macros                              2      0     0.188      0.000    0.002   0.190    0.3%       1.317        2.0%
   u_output: u_ram wrappers                         484    128     0.560      0.000    0.000   0.560    0.9%       0.575        0.9%
   u_output: u_collar BIST collars                  168     42     0.201      0.000    0.000   0.201    0.3%       0.205        0.3%
   u_output: rest                                   799    176     0.788      0.003    0.001   0.792    1.3%       0.807        1.2%
   u_axi                                            291     85     0.206      0.000    0.000   0.207    0.3%       0.203        0.3%
   u_regs                                          2419    440     2.111      0.000    0.002   2.114    3.5%       2.098        3.1%
   u_mbist                                          178     30     0.144      0.000    0.000   0.144    0.2%       0.147        0.2%
   u_input                                          227    109     0.788      0.052    0.000   0.840    1.4%       0.843        1.3%
   reset synchronizers                                9      8     0.029      0.000    0.000   0.029    0.0%       0.029        0.0%
   clock tree buffers and inverters                1967      0     5.953      7.169    0.005  13.127   21.6%      13.129       19.5%
     of which below context sample writer gates     337      0                                 0.615    1.0%
     of which below context engine writer gates     207      0                                 0.047    0.1%
     of which below context dump writer gates       138      0                                 0.027    0.0%
     of which below context symbol writer gates     132      0                                 0.025    0.0%
     of which below context moment writer gates     107      0                                 0.001    0.0%
     of which below context weight writer gates      18      0                                 0.000    0.0%
   clock gates                                       48      0     0.088      0.003    0.000   0.091    0.2%       0.091        0.1%
     of which context dump writer                     8      0     0.014      0.000    0.000   0.014    0.0%       0.014        0.0%
     of which context engine writer                   8      0     0.014      0.000    0.000   0.014    0.0%       0.014        0.0%
     of which context moment writer                   8      0     0.013      0.000    0.000   0.013    0.0%       0.013        0.0%
     of which context sample writer                   8      0     0.022      0.002    0.000   0.024    0.0%       0.024        0.0%
     of which context symbol writer                   8      0     0.014      0.000    0.000   0.014    0.0%       0.014        0.0%
     of which context weight writer                   8      0     0.012      0.000    0.000   0.012    0.0%       0.012        0.0%
   hold buffers                                    1295      0     0.040      0.010    0.001   0.051    0.1%       0.091        0.1%
   scan lockup latches                                2      1     0.002      0.000    0.000   0.002    0.0%       0.002        0.0%
   repair buffers                                  7278      0     0.269      1.366    0.005   1.640    2.7%       1.801        2.7%
   top: scan enable and scan out buffers            727      0     0.001      0.004    0.001   0.006    0.0%       0.006        0.0%
   top: fill and antenna cells                   116961      0    -0.000      0.000    0.000   0.000    0.0%       0.000        0.0%
   top: other cells                                 603      0     0.012      0.054    0.000   0.066    0.1%       0.063        0.1%
   total                                         161870  10100    48.444     12.297    0.065  60.806  100.0%      67.253      100.0%

   B. By group (the sign-off command's groups; the clock-pin part of the registers is an estimate)
   group                                               insts  internal  switching  leakage   total   share  report.json  BIST total  BIST share
   -------------------------------------------------  ------  --------  ---------  -------  ------  ------  -----------  ----------  ----------
   clock network (tree buffers, clock gates)            2015     6.041      7.172    0.006  13.219   21.7%       13.219      13.221       19.7%
   registers (flops, lockup latch)                     10100    39.760      1.363    0.032  41.156   67.7%       41.156      41.236       61.3%
     of which clock pin (estimate)                                                          23.436   38.5%                   23.343       34.7%
     of which rest (data, output, leakage)                                                  17.720   29.1%                   17.893       26.6%
   combinational (incl. repair, hold and fill cells)  149745     1.612      3.760    0.018   5.390    8.9%        5.390       5.556        8.3%
   SRAM macros                                            10     1.031      0.001    0.010   1.042    1.7%        1.042       7.241       10.8%
   pads                                                    0     0.000      0.000    0.000   0.000    0.0%        0.000       0.000        0.0%
   total                                              161870    48.444     12.297    0.065  60.806  100.0%       60.806      67.253      100.0%
   Clock-pin estimate: per register, the Liberty internal_power groups of its clock pin at a 0.15 ns clock slew (mean of rise and fall), each weighted by the probability of its when condition from the pins' duties taken as independent (1 without a condition), times the clock pin's toggles per second, capped at the register's internal power. The timer's slews were not read.

   B2. Clock tree buffers and inverters by cell (switching: of the nets they drive)
   cell           insts  switching  total  share
   -------------  -----  ---------  -----  -----
   sg13g2_buf_4     674      3.632  6.375  10.5%
   sg13g2_buf_8     237      1.539  3.453   5.7%
   sg13g2_buf_16     68      1.102  2.148   3.5%
   sg13g2_inv_16    150      0.415  0.516   0.8%
   sg13g2_inv_8     600      0.338  0.429   0.7%
   sg13g2_buf_2      20      0.064  0.107   0.2%
   sg13g2_inv_4     190      0.069  0.079   0.1%
   sg13g2_buf_1       6      0.009  0.017   0.0%
   sg13g2_inv_2      19      0.002  0.002   0.0%
   sg13g2_inv_1       3      0.000  0.000   0.0%

   C. Register activity (every cycle: clock pin at 0.99 x the core clock's toggles or more; unchanged: 1 - Q toggles / rising clock edges, per flop, averaged over the every-cycle flops; gated: clocked less often)
   row                              flops  every cycle  unchanged  P every  clock pin est  gated  D toggles/edge  P gated  not clock pin  input pins est
   -------------------------------  -----  -----------  ---------  -------  -------------  -----  --------------  -------  -------------  --------------
   u_context: sample writer          1664            0          -    0.000          0.000   1664           0.426    5.063          4.253           4.137
   u_context: symbol writer           560            0          -    0.000          0.000    560           0.233    0.800          0.762           0.758
   u_context: dump writer             664            0          -    0.000          0.000    664           0.481    1.854          1.808           1.801
   u_context: moment writer           360            0          -    0.000          0.000    360           0.338    0.684          0.682           0.682
   u_context: engine writer          1160            0          -    0.000          0.000   1160           0.065    0.568          0.489           0.482
   u_context: weight writer            48            0          -    0.000          0.000     48           0.013    0.004          0.003           0.003
   u_context: read path               358          358      64.4%    2.490          1.350      0               -    0.000          0.000           0.000
   u_pipeline                        2084         2084      63.4%   15.160          7.804      0               -    0.000          0.000           0.000
   u_engine                           317          317      94.0%    1.435          1.211      0               -    0.000          0.000           0.000
   u_snr                              160          160      91.2%    0.825          0.665      0               -    0.000          0.000           0.000
   u_fifos: u_ram wrappers            512          512      99.8%    2.223          2.165      0               -    0.000          0.000           0.000
   u_fifos: u_collar BIST collars     168          168     100.0%    0.805          0.789      0               -    0.000          0.000           0.000
   u_fifos: rest                      709          709      98.9%    2.900          2.756      0               -    0.000          0.000           0.000
   u_align                             18           18      99.8%    0.074          0.072      0               -    0.000          0.000           0.000
   u_combiner                         299          299      98.8%    1.411          1.345      0               -    0.000          0.000           0.000
   u_output: u_ram wrappers           128          128      99.9%    0.560          0.548      0               -    0.000          0.000           0.000
   u_output: u_collar BIST collars     42           42     100.0%    0.201          0.197      0               -    0.000          0.000           0.000
   u_output: rest                     176          176      99.8%    0.788          0.770      0               -    0.000          0.000           0.000
   u_axi                               85            0          -    0.000          0.000     85           0.000    0.206          0.007           0.000
   u_regs                             440          440     100.0%    2.113          2.069      0               -    0.000          0.000           0.000
   u_mbist                             30           30     100.0%    0.144          0.141      0               -    0.000          0.000           0.000
   u_input                            109          109      62.3%    0.816          0.422      0               -    0.000          0.000           0.000
   reset synchronizers                  8            4     100.0%    0.019          0.019      4           0.000    0.010          0.000           0.000
   scan lockup latches                  1            0          -    0.000          0.000      1           0.000    0.002          0.000           0.000
   all registers                    10100         5554      82.4%   31.965         22.323   4546           0.299    9.190          8.004           7.864
   P every, P gated: total power of those flops; clock pin est: the estimate of B; not clock pin: internal power of the gated flops less their clock-pin estimate (data pins and output); input pins est: the Liberty internal_power of the other input pins (D, SCD, SCE, RESET_B) times their toggles, as for the clock pin; D toggles/edge: the data pin's toggles per core clock rising edge, mean over the gated flops.

   C2. Context file fields (8 antennas together): clock pin toggles per rising core clock edge, data pin toggles per edge, power
   field                 writer  flops  clock/edge  D/edge  total  internal  not clock pin  input pins est
   --------------------  ------  -----  ----------  ------  -----  --------  -------------  --------------
   carrier_phase         sample    192      0.1250   0.492  0.662     0.655          0.570           0.557
   subcarrier_phase      sample    192      0.1250   0.476  0.644     0.636          0.551           0.535
   symbol_phase          sample    192      0.1250   0.456  0.627     0.619          0.534           0.517
   transition            sample    160      0.1250   0.448  0.513     0.507          0.436           0.423
   transition_hold       sample    160      0.1250   0.489  0.512     0.511          0.440           0.437
   early                 sample    160      0.1250   0.447  0.509     0.503          0.432           0.419
   prompt_i              sample    160      0.1250   0.447  0.507     0.501          0.430           0.418
   late                  sample    160      0.1250   0.447  0.504     0.498          0.427           0.413
   prompt_q              sample    160      0.1250   0.447  0.504     0.498          0.427           0.414
   sum_sq                symbol    216      0.0160   0.359  0.465     0.464          0.450           0.449
   held_late               dump    160      0.0160   0.486  0.455     0.452          0.443           0.442
   held_early              dump    160      0.0160   0.485  0.455     0.452          0.443           0.441
   held_transition_hold    dump    160      0.0160   0.489  0.452     0.450          0.441           0.439
   held_prompt_q           dump    160      0.0160   0.486  0.444     0.443          0.434           0.432
   held_sum_sq           moment    208      0.0005   0.357  0.415     0.414          0.414           0.414
   sum_abs               symbol    144      0.0160   0.329  0.283     0.282          0.273           0.272
   held_sum_abs          moment    144      0.0005   0.330  0.267     0.267          0.267           0.267
   subcarrier_freq       engine    192      0.0160   0.072  0.115     0.114          0.102           0.100
   carrier_integ         engine    192      0.0160   0.085  0.108     0.107          0.096           0.095
   carrier_freq          engine    192      0.0160   0.064  0.104     0.103          0.090           0.089
   subcarrier_integ      engine    192      0.0160   0.081  0.102     0.101          0.090           0.089
   symbol_freq           engine    192      0.0160   0.060  0.089     0.088          0.075           0.074
   gap_count             sample    128      0.1250   0.000  0.082     0.081          0.007           0.005
   symbol_integ          engine    192      0.0160   0.031  0.048     0.047          0.035           0.034
   previous_sign         symbol      8      0.0160   0.493  0.024     0.024          0.023           0.023
   held_previous_sign      dump      8      0.0160   0.493  0.022     0.022          0.022           0.022
   held_prompt_negative    dump      8      0.0160   0.488  0.022     0.022          0.022           0.022
   symbol_count          symbol    128      0.0160   0.006  0.017     0.017          0.009           0.008
   window_count          symbol     64      0.0160   0.011  0.012     0.011          0.007           0.007
   dump_toggle             dump      8      0.0160   0.047  0.004     0.004          0.003           0.003
   weight                weight     48      0.0009   0.013  0.004     0.004          0.003           0.003
   done_toggle           engine      8      0.0160   0.016  0.002     0.002          0.001           0.001
   moment_toggle         moment      8      0.0005   0.002  0.001     0.001          0.001           0.001

   C3. The 20 nets that switch most power, P = 1/2 x C x V^2 x TR with V = 1.08 V, TR the driver pin's toggles per second (so C V^2 f with f = TR/2), C = wire (SPEF *D_NET total, coupling included, *C_UNIT 1.12 pF) + the load pins' Liberty capacitance. All 45641 driven nets together: 12.199 mW against the report's switching 12.297 mW (99.2%).
   Nets driven by the clock network: 2015 nets, 7.095 mW, of which wire 3.261 mW (46.0%) and pins 3.834 mW.
   Nets driven by any instance or port: 45641 nets, 12.199 mW, of which wire 5.842 mW (47.9%) and pins 6.358 mW.
   net                                                   driver           cell     TR/s  wire pF  pins pF  loads      P  driver's switching
   ----------------------------  ------------------------------  -------------  -------  -------  -------  -----  -----  ------------------
   clknet_5_8_0_core_clk_root      clkbuf_5_8_0_core_clk_root.X  sg13g2_buf_16  2.8e+08   0.1898   0.0637      4  0.041               0.042
   clknet_3_0__f_core_clk_root    clkbuf_3_0__f_core_clk_root.Y  sg13g2_inv_16  2.8e+08   0.1449   0.1035      7  0.041               0.041
   clknet_leaf_8_core_clk_root    clkbuf_leaf_8_core_clk_root.X  sg13g2_buf_16  2.8e+08   0.1520   0.0763      6  0.037               0.038
   core_clk_root                             core_clk_trunk_4.X  sg13g2_buf_16  2.8e+08   0.1462   0.0739      5  0.036               0.036
   clknet_6_0_0_core_clk_root      clkbuf_6_0_0_core_clk_root.X  sg13g2_buf_16  2.8e+08   0.1793   0.0398      3  0.036               0.036
   clknet_6_19_0_core_clk_root    clkbuf_6_19_0_core_clk_root.X  sg13g2_buf_16  2.8e+08   0.1536   0.0558      4  0.034               0.034
   clknet_6_10_0_core_clk_root    clkbuf_6_10_0_core_clk_root.X  sg13g2_buf_16  2.8e+08   0.1368   0.0637      4  0.033               0.033
   clknet_leaf_0_core_clk_root    clkbuf_leaf_0_core_clk_root.X  sg13g2_buf_16  2.8e+08   0.1401   0.0445      4  0.030               0.030
   clknet_3_1_0_core_clk_root      clkbuf_3_1_0_core_clk_root.Y  sg13g2_inv_16  2.8e+08   0.1323   0.0479      4  0.029               0.030
   clknet_8_53__f_core_clk_root  clkbuf_8_53__f_core_clk_root.X   sg13g2_buf_8  2.8e+08   0.1504   0.0242      7  0.029               0.029
   clknet_6_11__f_core_clk_root  clkbuf_6_11__f_core_clk_root.X  sg13g2_buf_16  2.8e+08   0.1491   0.0240      3  0.028               0.028
   clknet_3_4_0_core_clk_root      clkbuf_3_4_0_core_clk_root.Y  sg13g2_inv_16  2.8e+08   0.1546   0.0185      3  0.028               0.028
   clknet_7_80_0_core_clk_root    clkbuf_7_80_0_core_clk_root.X  sg13g2_buf_16  2.8e+08   0.1316   0.0400      5  0.028               0.028
   clknet_7_50_0_core_clk_root    clkbuf_7_50_0_core_clk_root.X  sg13g2_buf_16  2.8e+08   0.1323   0.0265      4  0.026               0.026
   clknet_7_44_0_core_clk_root    clkbuf_7_44_0_core_clk_root.X  sg13g2_buf_16  2.8e+08   0.1012   0.0560      7  0.026               0.026
   clknet_7_42__f_core_clk_root  clkbuf_7_42__f_core_clk_root.X  sg13g2_buf_16  2.8e+08   0.1200   0.0368      5  0.026               0.026
   clknet_6_20_0_core_clk_root    clkbuf_6_20_0_core_clk_root.X  sg13g2_buf_16  2.8e+08   0.1294   0.0239      2  0.025               0.025
   clknet_leaf_18_core_clk_root  clkbuf_leaf_18_core_clk_root.X  sg13g2_buf_16  2.8e+08   0.1401   0.0126      2  0.025               0.025
   clknet_8_83__f_core_clk_root  clkbuf_8_83__f_core_clk_root.X   sg13g2_buf_8  2.8e+08   0.1257   0.0222      7  0.024               0.024
   clknet_3_3_0_core_clk_root      clkbuf_3_3_0_core_clk_root.Y  sg13g2_inv_16  2.8e+08   0.0981   0.0479      4  0.024               0.024
   driver's switching: the timer's switching power of the driving instance (instances.tsv), all its outputs together.

What the figures show
---------------------

Registers take 41.16 mW (67.7%), the clock network 13.22 mW (21.7%),
combinational logic with the repair, hold and fill cells 5.39 mW and the ten
SRAMs 1.04 mW. Leakage is 0.065 mW in all. Of the 10,100 registers, 5,554 are
clocked on every cycle and draw 31.97 mW, of which an estimated 22.32 mW is
at the clock pin alone. The 4,546 gated flops, almost all in the context
file, draw 9.19 mW, and 7.86 mW of that is at their data pins.

Causes of avoidable power, largest first, each with the fix it points to.
Each saving is an upper bound from this table, not a measured result:

1. **Flops clocked every cycle that hold their value: 13.5 mW (12.7 mW of
   it at the clock pin).** These are the flops of units that keep 90% or
   more of their values from one edge to the next. u_fifos has 2.90 mW
   (98.9% unchanged) besides 2.22 mW in the SRAM wrappers' DOUT capture flops
   (``u_ram``, 99.8%). Then come u_regs at 2.11 mW (440 flops, 100%),
   u_engine 1.44 mW (94.0%), u_combiner 1.41 mW (98.8%), the BIST collars
   1.01 mW (100%), u_output 1.35 mW besides its collars (99.8 to 99.9%),
   u_snr 0.83 mW (91.2%), u_mbist 0.14 mW and u_align 0.07 mW. That makes
   2,999 flops. Fix: a clock gate per register group, on the enable that each
   already has. With the clock stopped, a flop keeps the rest of its power
   (0.7 mW for these units), so gating them all would save at most about
   12.7 mW at the flops. That alone covers the 9.1 mW target. The clock tree
   that feeds them shrinks as well, but that saving was not measured.
2. **The clock tree buffers: 13.13 mW in 1,967 cells.** Of this, 7.17 mW is
   switching and 5.95 mW internal. 0.72 mW is below the context file's clock
   gates, so about 12.4 mW is the ungated core_clk tree. By cell, buf_4 take
   6.38 mW (674 cells), buf_8 3.45 mW (237) and buf_16 2.15 mW (68). All 20
   nets that switch most power are core_clk tree nets, driven by buf_16,
   buf_8 or inv_16 into 2 to 7 loads, with 0.10 to 0.19 pF of wire each.
   Fix: cause 1's gates take whole leaves off the ungated tree. Smaller cells
   on the upper levels would also help, since a buf_16 drives only 2 to 7
   loads. The saving of either is not measured here.
3. **Data-pin power of the gated context flops: 7.86 mW.** The context
   file's shared write buses toggle 0.43 times per edge on the sample
   writer's buses and 0.23 to 0.48 times on the symbol, dump and moment
   buses, while each flop is clocked rarely. The sample writer's flops are
   clocked on one edge in 8, the symbol, dump and engine writers' on 1 in 62,
   the moment writer's on 1 in 2,000 and the weight writer's on 1 in 1,100.
   Each flop's D, SCD and SCE pins still draw internal power on every toggle:
   4.14 mW in the sample writer, 1.80 mW dump, 0.76 mW symbol, 0.68 mW moment
   and 0.48 mW engine. held_sum_sq is clocked on 0.05% of edges and yet takes
   0.414 mW, and held_sum_abs takes 0.267 mW. Fix: hold the write buses of
   the rarely written groups still between writes, for example by loading
   them from a register that changes only on a write, or by gating them with
   the write enable. That is up to 3.7 mW for the symbol, dump, moment and
   engine writers. The sample writer's bus carries a new antenna's state on
   every cycle, so only a narrower or isolated bus would cut its 4.1 mW. The
   cost of the extra gates was not estimated.
4. **u_pipeline: 17.10 mW, the largest unit.** Its 2,084 flops are clocked
   every cycle and keep 63.4% of their values; they draw 15.16 mW, 7.80 mW of
   it at the clock pin. The context read path adds 2.49 mW (358 flops, 64.4%)
   and u_input 0.82 mW (62.3%). This is mostly data that does change, so
   gating a stage only on the cycles when it holds saves a fraction of it.
   That fraction was not measured.
5. **Wire capacitance.** Wire is 47.9% of all switching power (5.84 of
   12.20 mW) and 46.0% on the clock nets (3.26 of 7.10 mW). The largest
   clock nets have 0.10 to 0.19 pF of wire. A tighter clock tree or shorter
   leaf nets would cut this, but no figure was measured.
6. **Repair buffers: 1.64 mW** (7,278 rebuffer, fanout, load_slew, max_cap,
   input, output and remap cells, mostly switching). Fix: fewer repairs in a
   new layout. This cause is small.
7. **Hold buffers: 0.051 mW** for 1,295 cells (0.091 mW in the BIST run).
   They are negligible, and removing them would not be worth any margin.
8. **SRAM accesses: 1.04 mW** at the workload (1.7%), and 7.24 mW in the
   memory BIST run, where they are the difference between the two runs. They
   are not avoidable at the workload.

The clock gates themselves draw 0.091 mW, the scan lockup latch and scan
enable buffers nothing to speak of, and the fill cells nothing. The BIST run
draws 67.25 mW; apart from its SRAMs (7.24 against 1.04 mW) each large row is
within a few percent of the workload's. Not measured: glitch power, the
clock tree's power after gating (which needs a new tree), the slews the
timer used, and the power at the typical corner.
