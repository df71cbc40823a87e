r27: power baseline of release 2.1
==================================

Release 2.2 has to cut the power of the sustained workload by a fifth, so we
first broke release 2.1's sign-off power down by kind of cell and by unit. The
source is run r26, the fresh clone of commit edf5d6b: its sign-off power table
of every instance (typical corner, sustained workload at 8.000 ns), its
``power_mw`` figures and the routed netlists and DEFs of both levels. Nothing
was laid out or simulated again. We linked run r26's outputs into a build
folder of our own and ran the new target at commit c34a71a::

    make power-table BUILD=<folder> POWER_CONFIG_link=barito_link_125 POWER_CONFIG_er=barito_er_125

    Sum 14.957 mW against the sign-off's power_mw 14.957 mW (+0.0000%).
    Sum 73.332 mW against the sign-off's power_mw 73.332 mW (-0.0000%).

The top's table lists the four partition instances at 0 W, and the top's
``power_mw`` adds each partition's own run. The script takes each instance at
the partition's 14.957 mW, so the top alone is 73.332 - 4 x 14.957 =
13.505 mW, and the top's own cells add up to the same 13.505 mW.
``make check-power-table`` passed the good case and saw all seven bad cases
fail on their own faults (a missing ``report.json``, an unparsed row, a row
that the netlist lacks, a netlist instance with no row, a sum 1.1% off, a top
figure without its partitions, a partition with power of its own in the top's
table). With the 0.1% bound lifted the check failed, as it should, on the
case whose top figure leaves out the partitions.

How the cells are sorted
------------------------

- Kinds come from the Liberty files: flops (cells with a flop or latch),
  clock gates (integrated clock gating cells), SRAMs, ties and cells without
  outputs (other), buffers and the rest of the logic.
- The clock tree is every buffer and inverter that the clock reaches from the
  ``clk`` port, through buffers, inverters and the clock pins of clock gates,
  and that ends at a clock pin. This finds the SRAM clock lead buffers
  (``sram_clock_*``) as well as the tree builder's ``clkbuf_*`` cells.
- Buffers off the clock tree are signal buffers, and inverters off the tree
  count as combinational.
- A register, gate or SRAM belongs to the first name of its hierarchy
  (``u_queue.g_entry[0].data[3]$_DFF_PP0_`` to ``u_queue``). Registers of the
  level's own module (the partition's ``bist_*_q``, ``time_now`` and
  ``idle_q``) form a row named after the module.
- A logic cell goes to the unit of its own name, else to the unit of the net
  it drives, else to the unit with the most registers at the first level of
  registers that a forward trace through logic reaches. Synthesis gives logic
  outputs generic net names, so the second rule matched no cell, and the
  trace placed all but the output port buffers.

The kinds agree with the sign-off's own groups at both levels. Clock tree and
gates give 2.957 and 3.549 mW (``clock_power_mw`` 2.957 and 3.549), logic and
signal buffers 3.563 and 1.103 mW (``combinational_power_mw`` 3.563 and
1.103). The top's ``macro_power_mw`` of 60.181 mW is its SRAMs and the four
partitions.

Partition
---------

==============  =====  ===========  ============  ==========  ========  ======
kind            cells  internal mW  switching mW  leakage mW  total mW  share
==============  =====  ===========  ============  ==========  ========  ======
flops            2282        7.037         0.407       0.002     7.446   49.8%
clock tree        431        1.263         1.502       0.000     2.765   18.5%
clock gates        49        0.174         0.018       0.000     0.192    1.3%
combinational   11889        0.711         1.825       0.001     2.538   17.0%
signal buffers   1965        0.221         0.803       0.000     1.025    6.8%
SRAMs               2        0.990         0.001       0.000     0.992    6.6%
other           27755        0.000         0.000       0.000     0.000    0.0%
sum             44373       10.396         4.557       0.004    14.957  100.0%
==============  =====  ===========  ============  ==========  ========  ======

============  ========  ==============  ========  ========  ========  ========  ======
unit          flops mW  clock gates mW  logic mW  SRAMs mW  other mW  total mW  share
============  ========  ==============  ========  ========  ========  ========  ======
u_queue          3.545           0.176     2.841     0.000     0.000     6.561   43.9%
clock tree       0.000           0.000     0.000     0.000     0.000     2.765   18.5%
u_xlat1          0.000           0.000     0.007     0.976     0.000     0.982    6.6%
u_cfg            0.810           0.000     0.052     0.000     0.000     0.862    5.8%
u_translate      0.504           0.012     0.033     0.000     0.000     0.550    3.7%
u_rx2            0.426           0.000     0.048     0.000     0.000     0.474    3.2%
u_rx3            0.422           0.000     0.050     0.000     0.000     0.472    3.2%
u_rx0            0.422           0.000     0.049     0.000     0.000     0.471    3.1%
u_rx1            0.419           0.000     0.039     0.000     0.000     0.458    3.1%
u_output         0.231           0.000     0.181     0.000     0.000     0.412    2.8%
u_arbiter        0.252           0.000     0.091     0.000     0.000     0.344    2.3%
barito_link      0.164           0.000     0.092     0.000     0.000     0.255    1.7%
u_collar1        0.120           0.002     0.001     0.000     0.000     0.123    0.8%
u_collar0        0.118           0.002     0.000     0.000     0.000     0.120    0.8%
u_xlat0          0.000           0.000     0.061     0.016     0.000     0.077    0.5%
unattributed     0.000           0.000     0.017     0.000     0.000     0.017    0.1%
u_reset_sync     0.012           0.000     0.000     0.000     0.000     0.012    0.1%
no output        0.000           0.000     0.000     0.000     0.000     0.000    0.0%
sum              7.446           0.192     3.563     0.992     0.000    14.957  100.0%
============  ========  ==============  ========  ========  ========  ========  ======

The queue's logic (2.841 mW) is the insert's compare, select and broadcast
and the shift on removal. The unattributed row is 84 buffers that reach only
output ports (75 output buffers, the repair buffers ahead of them and the two
scan output buffers).

Top and assembly
----------------

Shares above the own logic row are of the top alone.

==============  =====  ===========  ============  ==========  ========  ======
kind            cells  internal mW  switching mW  leakage mW  total mW  share
==============  =====  ===========  ============  ==========  ========  ======
flops            1757        8.234         0.264       0.001     8.500   62.9%
clock tree        300        1.556         1.966       0.000     3.521   26.1%
clock gates        12        0.026         0.001       0.000     0.027    0.2%
combinational    6221        0.154         0.546       0.001     0.702    5.2%
signal buffers   1744        0.088         0.313       0.000     0.401    3.0%
SRAMs               4        0.345         0.008       0.000     0.353    2.6%
other           18774        0.000         0.000       0.000     0.000    0.0%
own logic       28812       10.404         3.098       0.003    13.505  100.0%
partitions (4)      4        0.000         0.000       0.000    59.828   81.6%
sum             28816       10.404         3.098       0.003    73.332  100.0%
==============  =====  ===========  ============  ==========  ========  ======

==============  ========  ==============  ========  ========  ========  ========  ======
unit            flops mW  clock gates mW  logic mW  SRAMs mW  other mW  total mW  share
==============  ========  ==============  ========  ========  ========  ========  ======
clock tree         0.000           0.000     0.000     0.000     0.000     3.521   26.1%
u_ahb              1.736           0.000     0.056     0.000     0.000     1.792   13.3%
u_input2           0.904           0.007     0.113     0.108     0.000     1.132    8.4%
u_input1           0.895           0.007     0.111     0.085     0.000     1.097    8.1%
u_input0           0.892           0.007     0.102     0.081     0.000     1.082    8.0%
u_input3           0.885           0.007     0.109     0.079     0.000     1.079    8.0%
u_bist             0.299           0.000     0.002     0.000     0.000     0.301    2.2%
u_time_base        0.222           0.000     0.020     0.000     0.000     0.241    1.8%
u_launch2_0        0.172           0.000     0.058     0.000     0.000     0.231    1.7%
u_launch3_0        0.171           0.000     0.048     0.000     0.000     0.219    1.6%
u_launch0_0        0.173           0.000     0.046     0.000     0.000     0.219    1.6%
u_launch1_0        0.170           0.000     0.036     0.000     0.000     0.205    1.5%
u_launch1_3        0.169           0.000     0.014     0.000     0.000     0.184    1.4%
u_launch2_2        0.167           0.000     0.016     0.000     0.000     0.183    1.4%
u_launch2_3        0.165           0.000     0.017     0.000     0.000     0.182    1.3%
u_launch0_3        0.168           0.000     0.013     0.000     0.000     0.181    1.3%
u_launch1_1        0.163           0.000     0.017     0.000     0.000     0.180    1.3%
u_launch1_2        0.161           0.000     0.017     0.000     0.000     0.178    1.3%
u_launch0_2        0.163           0.000     0.015     0.000     0.000     0.178    1.3%
u_launch2_1        0.161           0.000     0.017     0.000     0.000     0.178    1.3%
u_launch3_3        0.162           0.000     0.015     0.000     0.000     0.177    1.3%
u_launch0_1        0.161           0.000     0.013     0.000     0.000     0.174    1.3%
u_launch3_1        0.159           0.000     0.015     0.000     0.000     0.174    1.3%
u_launch3_2        0.161           0.000     0.011     0.000     0.000     0.172    1.3%
unattributed       0.000           0.000     0.061     0.000     0.000     0.061    0.5%
u_link0            0.000           0.000     0.049     0.000     0.000     0.049    0.4%
u_link2            0.000           0.000     0.044     0.000     0.000     0.044    0.3%
u_link3            0.000           0.000     0.042     0.000     0.000     0.042    0.3%
u_link1            0.000           0.000     0.026     0.000     0.000     0.026    0.2%
u_reset_retime     0.011           0.000     0.000     0.000     0.000     0.011    0.1%
u_reset_sync       0.011           0.000     0.000     0.000     0.000     0.011    0.1%
no output          0.000           0.000     0.000     0.000     0.000     0.000    0.0%
own logic          8.500           0.027     1.103     0.353     0.000    13.505  100.0%
partitions         0.000           0.000     0.000     0.000     0.000    59.828   81.6%
sum                8.500           0.027     1.103     0.353     0.000    73.332  100.0%
==============  ========  ==============  ========  ========  ========  ========  ======

The rows ``u_link0`` to ``u_link3`` hold the top's own cells whose first
registers lie in that partition, mostly repair and fanout buffers and
inverters on the nets into it, and the ties of its constant inputs. The
unattributed row is 192 buffers that reach only output ports.

Against the plan
----------------

The Barito-ER architecture plan (section *Where the power goes*) quotes the
same run. The totals and most parts agree. Three parts differ in what they
count, not in the power.

.. list-table::
   :header-rows: 1

   * - item
     - plan (mW)
     - this table (mW)
     - note
   * - partition
     - 14.96
     - 14.957
     -
   * - sequential: queue, receive buffers, configuration port, translation
     - 3.54, 1.69, 0.81, 0.50
     - 3.545, 1.689, 0.810, 0.504
     -
   * - sequential: arbiter, output and collars
     - 0.72
     - 0.721
     - the plan's list leaves out the partition's own edge registers
       (0.164) and reset synchronizer (0.012), which bring it to 7.446
   * - clock tree buffers
     - 2.66
     - 2.765
     - the trace adds the 8 SRAM clock lead buffers (0.107), which the
       ``clkbuf_*`` names alone (423 cells, 2.658) miss
   * - 49 clock gates
     - 0.19
     - 0.192
     -
   * - combinational and signal buffers
     - about 3.6
     - 3.563
     - 2.538 logic and 1.025 signal buffers
   * - partition SRAMs
     - 0.99
     - 0.992
     - estimate from the kit's typical SRAM model
   * - top alone
     - 13.5
     - 13.505
     -
   * - sequential: AHB-Lite slave
     - 1.74
     - 1.736
     -
   * - sequential: input units
     - 4 x 0.99
     - 4 x 0.894
     - 0.99 is the whole unit by name (3.956 / 4) with its routing SRAM and
       two clock gates; its flops are 0.885 to 0.904
   * - sequential: launch registers
     - 16 x 0.165
     - 16 x 0.165
     - 2.646 in all
   * - sequential, rest
     - not listed
     - 0.543
     - BIST controller 0.299, time base 0.222, reset stages 0.022; with
       these the flops give 8.500, where the plan's list with 0.99 per input
       unit gives 8.88
   * - clock tree and signal buffers
     - 3.90
     - 3.922
     - 3.521 clock tree (300 cells, 13 of them SRAM clock leads) and 0.401
       signal buffers
   * - combinational
     - 0.72
     - 0.702
     - the clock gates (12, 0.027) are a row of their own here
   * - top SRAMs
     - 0.35
     - 0.353
     - estimate, as above
   * - assembly
     - 73.3
     - 73.332
     - four partitions 59.828 and the top 13.505

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - level
     - tree cells
     - by type
     - below the root
     - below the gates
   * - partition
     - 431, 2.765 mW
     - 273 buf_8, 123 buf_4, 9 buf_2, 4 buf_16, 22 inverters
     - 149 cells, 1.823 mW, driving 778 flops (4.271 mW) and 2 SRAM clocks
     - 43 queue entry gates with 32 flops and 6 tree cells each (0.900 mW of
       tree), 4 translation gates with 32 flops and 6 cells each, 2 collar
       gates that drive an SRAM's BIST clock pin directly
   * - top
     - 300, 3.521 mW
     - 208 buf_4, 45 buf_8, 13 buf_2, 8 buf_16, 3 buf_1, 23 inverters
     - 272 cells, 3.505 mW, driving 1,629 flops (8.389 mW), 4 SRAM clocks and
       the 4 partitions
     - 8 input unit gates with 16 flops and 3 to 5 cells each, 4 collar gates

Where gating pays
-----------------

An ungated flop draws at least 4.1 uW in this workload, whatever its data
does, because the clock pin's internal power dominates (internal power is
7.037 of the partition's 7.446 mW of flops). The 778 ungated flops of the
partition average 5.49 uW and the 1,629 of the top 5.15 uW, against 2.11 uW
for the 1,504 flops under the partition's gates. So a register group that
loads rarely pays for a gate almost in full. The twenty costliest groups of
each level follow (a group is the register's name without its bit index).

Partition:

=========================  ====  =====  ==========
register group             bits  mW     uW per bit
=========================  ====  =====  ==========
u_queue.late                 43  0.221        5.13
u_arbiter.grant_event_q      27  0.214        7.94
u_queue.valid                43  0.214        4.97
u_output.data_q              32  0.211        6.58
u_cfg.rdata_q                32  0.175        5.46
u_cfg.wdata_q                32  0.174        5.45
u_cfg.sent                   32  0.166        5.17
u_cfg.late_drops             32  0.165        5.15
u_queue.g_entry[0].data      32  0.161        5.04
u_translate.read_deadline    12  0.141       11.77
u_rx2.entry0                 27  0.140        5.17
u_rx0.entry0                 27  0.138        5.12
u_rx3.entry0                 27  0.138        5.10
u_rx1.entry0                 27  0.135        4.99
u_rx3.entry1                 27  0.128        4.73
u_rx2.entry1                 27  0.127        4.70
u_rx1.entry1                 27  0.127        4.69
u_rx0.entry1                 27  0.126        4.66
u_rx2.entry2                 27  0.124        4.59
u_rx1.entry2                 27  0.123        4.57
=========================  ====  =====  ==========

Top:

=========================  ====  =====  ==========
register group             bits  mW     uW per bit
=========================  ====  =====  ==========
u_ahb.answer                 32  0.172        5.37
u_ahb.g_unrouted[0].count    32  0.172        5.36
u_ahb.g_unrouted[2].count    32  0.172        5.36
u_ahb.g_unrouted[1].count    32  0.172        5.36
u_ahb.rdata_out              32  0.171        5.36
u_ahb.g_unrouted[3].count    32  0.171        5.36
u_ahb.wdata                  32  0.167        5.23
u_launch0_0.payload          27  0.146        5.39
u_launch2_0.payload          27  0.143        5.31
u_launch3_0.payload          27  0.142        5.27
u_launch1_0.payload          27  0.141        5.22
u_launch1_3.payload          27  0.140        5.18
u_launch0_3.payload          27  0.139        5.15
u_input2.read_event          27  0.138        5.12
u_launch2_2.payload          27  0.138        5.11
u_input2.capture_event       27  0.138        5.10
u_input2.port_event          27  0.137        5.09
u_input1.port_event          27  0.137        5.08
u_launch2_3.payload          27  0.137        5.07
u_input1.read_event          27  0.137        5.07
=========================  ====  =====  ==========

The queue's gated entries fall from 161 uW at entry 0 to 41 uW at entry 39
and 1 uW at entry 42, which is the cost of moving every entry on each
removal. Below the top twenty, every one of the 16 launch payloads, the
20 event registers of the input units and the receive buffer entries sit
between 4.5 and 5.4 uW per bit.

Not checked
-----------

- No power analysis was run here. Every figure is run r26's, at the typical
  corner with its workload activity, and the SRAM figures rest on the kit's
  typical SRAM model, so they are estimates.
- The forward trace is a rule of thumb. Reset, scan enable and decode logic
  shared by several units goes to the unit with the most registers at the
  first level, and a signal buffer goes where its load is, not its driver.
- At the top, 80 tie cells (79 of them named after a partition) drive only
  an antenna diode, in the netlist and the DEF alike, and 32 drive spare
  cells. They stay unattributed at under 10 nW in all. The partition has 40
  ties on its spare cells. We did not look into why those 80 nets end at a
  diode.
- The Liberty files are the slow corner's, read for pin directions and cell
  functions only.
- ``check-power-table`` is not in CI, and ``make power-table`` with its
  default configurations (``barito_link_lp``, ``barito_er_lp``) fails on the
  missing tables until release 2.2's first sign-off run.
