=====================
Hawfinch-ECC bus plan
=====================

The core's long buses join the bank stations of the eight buffer macros, and
the flag and burst-indicator ports in the west column, to the units that stand
in the band round the partition. Every bus is registered at its station and again
at its far end, and each segment between two registers gets one core cycle of
10 ns (Hawfinch-ECC specification, section Long buses). This plan gives the
width, corridor, layers, stations and repeaters of each bus as routed, and the
worst slack of every segment.

All figures come from one run of ``make bus-report`` on the routed and
extracted chip, described under Run below.


Corridors
=========

The partition u_core/u_decoder stands at the die centre and blocks Metal1 to
Metal5 over its whole area, so no chip-level wire crosses it. Every bus runs
in the band between the partition and the macro ring, and a route over a
macro must use Metal5, because the macros block Metal1 to Metal4. The report
names the four sides of this band as follows.

.. list-table::
   :header-rows: 1

   * - Band
     - Wire counted (um)
     - Outer edge of the band
   * - N
     - y above 2074
     - Pin edge of the north row (buffer 0, banks 0 to 2) at y 2410
   * - S
     - y below 1076
     - Pin edge of the south row (buffer 1, banks 0 to 2) at y 739
   * - W
     - x below 1076, y from 1076 to 2074
     - Pin edges of u_flags at x 739 and u_bis at x 491
   * - E
     - x above 2074, y from 1076 to 2074
     - Pin edge of the east column (bank 3 of both buffers) at x 2410

The partition spans 1076 to 2074 um on both axes. The N and S bands include
the corners, so a wire north-west of the partition counts as N.


Stations
========

A position is the mean of the register group's cell centres in the routed
chip. The stations' port registers stand in rows in front of their macros'
pins, so their means lie just off the macro's pin edge. A mean that falls over the
partition belongs to a group split between two bands.

.. list-table::
   :header-rows: 1

   * - Register group
     - Registers
     - Position (um)
   * - Buffer 0 stations 0, 1 and 2 (north row)
     - ``u_core/u_buf0_station<n>/read_data*``, ``port_a_*``, ``port_b_*``
     - (791, 2399), (1576, 2399), (2362, 2399)
   * - Buffer 0 station 3 (east column, north)
     - same in ``u_buf0_station3``
     - (2396, 1968)
   * - Buffer 1 stations 0, 1 and 2 (south row)
     - same in ``u_buf1_station<n>``
     - (791, 750), (1576, 750), (2362, 750)
   * - Buffer 1 station 3 (east column, south)
     - same in ``u_buf1_station3``
     - (2396, 1183)
   * - Station merge registers, buffer 0, banks 0 to 3
     - ``u_core/u_buf0_station<n>/merge_pattern*``
     - (989, 2259), (1561, 2219), (2246, 2060), (2350, 1808)
   * - Station merge registers, buffer 1, banks 0 to 3
     - ``u_core/u_buf1_station<n>/merge_pattern*``
     - (984, 1478), (1563, 1122), (2247, 1466), (2351, 1464)
   * - Bank-pair select
     - ``u_core/u_scan_sequencer/rd_data*``
     - (1546, 2125)
   * - Port A command
     - ``u_core/u_scan_sequencer/bank_command_*``
     - (1709 to 1831, 1022 to 1038)
   * - Pattern registers, banks 0 to 3
     - ``u_core/u_correction_distributor/bank_pattern*``
     - (1026, 1499), (1566, 1502), (2227, 1486), (2239, 1490)
   * - Deinterleaver, bank writes
     - ``u_core/u_deinterleaver/dil_bank_wr_*``
     - (838, 1388)
   * - Deinterleaver, flag writes
     - ``u_core/u_deinterleaver/dil_flag_wr_*``
     - (795, 1780)
   * - Deinterleaver, burst-indicator writes
     - ``u_core/u_deinterleaver/dil_bis_wr_*``
     - (640, 1186)
   * - Drain capture
     - ``u_core/drain_rd_data*``
     - (1853, 2126)
   * - Drain word register
     - ``u_core/u_drain/word_data*``
     - (2111, 1991)
   * - Drain read request
     - ``u_core/u_drain/drain_rd_*``
     - (2165, 1204)
   * - Flag port at u_flags
     - ``u_core/u_flag_port/read_data*``, ``port_a_*``, ``port_b_*``
     - (753, 1965)
   * - Flag read request
     - ``u_core/u_flag_port/next_read_*``
     - (939, 1470)
   * - Flag word register
     - ``u_core/u_scan_sequencer/flag_rd_word*``
     - (1015, 1474)
   * - Partition-edge flag registers
     - ``u_core/flag_wr_*_q*``
     - (957, 1253)
   * - Flag update input
     - ``u_core/u_flag_port/incoming_*``
     - (940, 1274)
   * - Flag queue
     - ``u_core/u_flag_port/queue_*``
     - (860, 1669)
   * - u_bis port
     - ``u_core/bis_data*``, ``bis_port_a_*``, ``bis_port_b_*``
     - (504, 1045 to 1071)
   * - Burst-indicator read request
     - ``u_core/u_scan_sequencer/bis_read_*``
     - (733, 1132)

Two placements differ from the specification. It has every station register
within 30 um of its macro's pins, but only the registers wired to a macro pin
are packed there. The placer put the others (merge_pattern, merge_address,
read_fix, merge_fix and port_a_fix) where timing led it, as far as about
1,280 um from the pin edge for port_a_fix of u_buf0_station0. The port_a_fix
registers of buffer 0's stations stand beside the scan sequencer south of the
partition, so the fix flag crosses to read_fix in the next cycle (964 to
1184 um for banks 0 to 2), and the merge registers split the correction bus
into two segments. The drain capture register stands north of the partition,
beside the bank-pair select, and not in the east, so the drain read follows
the read bus and the 16-bit word then goes east to u_drain in a segment of
its own. The drain read's segments keep at least 4.821 ns of setup slack and
the fix flag's hops at least 6.328 ns.


Buses
=====

Bits are counted per segment, as the smaller of the number of start registers
that reach an end register and the number of end registers reached, so a
queue's entries count once. Layer and band shares are of the routed wire on
the nets of all the bus's segments, and a net that two segments share counts
in both. Repeaters are the buffers between the start and end registers of a
segment, and a repeater on a net that several segments share, such as the
deinterleaver's, counts in each. No hold delay cell stands on any bus segment
in this run. Slack is
the worst of all the bus's segments, at the slow corner for setup and at the
slow and fast corners for hold.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Corridor
     - Layers, largest shares
     - Repeaters per segment
     - Setup, slow (ns)
     - Hold, slow and fast (ns)
   * - Read, per buffer
     - 4 x 32
     - Buffer 0 in the N band, bank 3 through the north-east corner. Buffer 1
       round the partition: bank 0 by the W band, banks 2 and 3 by the E band,
       bank 1 on both sides.
     - Metal4 32%, Metal5 29%, Metal3 26%
     - 0 to 33
     - 4.648
     - 0.994, 0.371
   * - Correction, per buffer
     - 4 x 32, in two segments per station (distributor to merge register,
       merge register to port B)
     - Pattern registers beside the partition, bank 0 in the W band, banks 2
       and 3 in the E band, bank 1 on both sides. Then the N band for buffer
       0, the S band for buffer 1 and the E band for bank 3.
     - Metal4 50%, Metal2 26%, Metal3 14%
     - 0 to 35
     - 6.915
     - 0.523, 0.182
   * - Port A command, per buffer
     - 4 x 12 (10 address, valid, fix), and the fix flag's own hop of 1
     - From the S band. Buffer 1 stays in the S band, buffer 0 goes up the W
       or E band into the N band.
     - Metal4 35%, Metal5 25%, Metal3 21%
     - 0 to 10
     - 5.230
     - 0.643, 0.228
   * - Deinterleaver write
     - 23 (8 symbol, 10 address, 2 lane, 2 bank, valid), one net set for all
       eight stations
     - From the W band, north for buffer 0 and south for buffer 1, and round
       the corners to the E band for bank 3
     - Metal4 43%, Metal5 25%, Metal3 20%
     - 22 to 68
     - 4.571
     - 1.107, 0.408
   * - Drain read, per buffer
     - 4 x 32 to the drain capture, then 16 to u_drain
     - As the read bus, then east along the north-east corner
     - Metal4 36%, Metal5 25%, Metal3 25%
     - 0 to 33
     - 4.821
     - 0.722, 0.261
   * - Drain address
     - 11 at each station (13 launched, the bank bits decoded at the station)
     - From the E band. To buffer 1 through the S band, to buffer 0 through
       the S band and up the W band (bank 0) or the E band (banks 1 to 3).
     - Metal4 34%, Metal3 28%, Metal5 22%
     - 0 to 21
     - 4.548
     - 1.029, 0.384
   * - Flag read
     - 32 data, 11 request
     - W band, between u_flags and the partition's west edge
     - Metal4 52%, Metal2, Metal3 and Metal5 16% each
     - 0 to 4
     - 7.601
     - 0.300, 0.090
   * - Flag write
     - 75 from the deinterleaver (10 address, 32 data, 32 mask, valid), 42
       from the partition (9 address, 32 data, valid)
     - W band
     - Metal4 35%, Metal3 34%, Metal2 28%
     - 0 to 127
     - 3.620
     - 0.456, 0.153
   * - Burst indicators
     - 16 read, 9 request, 18 write
     - W band, and the read word up to the N band
     - Metal4 36%, Metal3 31%, Metal5 17%
     - 0 to 9
     - 6.279
     - 0.553, 0.194

Every segment has positive setup slack at the slow corner and positive hold
slack at both corners. The worst setup slack, 3.620 ns, is on the
deinterleaver's flag write, where dil_flag_wr_valid selects all 75 port B
registers of the flag port. The most repeaters, 127, stand between the flag
update input and the 16 entries of the flag queue, which that input drives.
The worst hold slack, 0.090 ns at the fast corner, is on the flag read
request between two registers 19 um apart.

Segments
--------

The table gives each station-to-station segment. Length is the Manhattan
distance between the two positions, and a bus that passes the partition
routes longer. Bands is the share of the segment's routed wire in each band.

.. list-table::
   :header-rows: 1

   * - Bus
     - From
     - To
     - Bits
     - Length (um)
     - Bands
     - Repeaters
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - Read, buffer 0
     - u_buf0_station0
     - bank-pair select
     - 32
     - 1028
     - N100%
     - 18
     - 6.008
     - 0.994
     - 0.371
   * - Read, buffer 0
     - u_buf0_station1
     - bank-pair select
     - 32
     - 304
     - N100%
     - 0
     - 6.509
     - 1.143
     - 0.431
   * - Read, buffer 0
     - u_buf0_station2
     - bank-pair select
     - 32
     - 1090
     - N100%
     - 16
     - 6.069
     - 1.262
     - 0.472
   * - Read, buffer 0
     - u_buf0_station3
     - bank-pair select
     - 32
     - 1007
     - N83% E17%
     - 14
     - 6.082
     - 1.141
     - 0.424
   * - Read, buffer 1
     - u_buf1_station0
     - bank-pair select
     - 32
     - 2130
     - W42% N41% S16%
     - 30
     - 4.695
     - 1.565
     - 0.628
   * - Read, buffer 1
     - u_buf1_station1
     - bank-pair select
     - 32
     - 1405
     - N32% S29% E28% W11%
     - 0
     - 4.648
     - 2.017
     - 0.802
   * - Read, buffer 1
     - u_buf1_station2
     - bank-pair select
     - 32
     - 2190
     - E42% N38% S20%
     - 25
     - 5.048
     - 1.980
     - 0.773
   * - Read, buffer 1
     - u_buf1_station3
     - bank-pair select
     - 32
     - 1792
     - E51% N45% S4%
     - 33
     - 5.198
     - 1.892
     - 0.721
   * - Correction, buffer 0
     - distributor
     - u_buf0_station0 merge
     - 32
     - 796
     - W85% N13% S2%
     - 7
     - 7.488
     - 0.843
     - 0.355
   * - Correction, buffer 0
     - u_buf0_station0 merge
     - u_buf0_station0 port B
     - 32
     - 342
     - N100%
     - 5
     - 7.475
     - 0.799
     - 0.296
   * - Correction, buffer 0
     - distributor
     - u_buf0_station1 merge
     - 32
     - 722
     - W32% E29% N24% S15%
     - 35
     - 7.102
     - 0.852
     - 0.308
   * - Correction, buffer 0
     - u_buf0_station1 merge
     - u_buf0_station1 port B
     - 32
     - 197
     - N100%
     - 0
     - 7.970
     - 0.846
     - 0.306
   * - Correction, buffer 0
     - distributor
     - u_buf0_station2 merge
     - 32
     - 592
     - E99% N1%
     - 0
     - 8.087
     - 0.790
     - 0.277
   * - Correction, buffer 0
     - u_buf0_station2 merge
     - u_buf0_station2 port B
     - 32
     - 458
     - N95% E5%
     - 0
     - 7.623
     - 0.880
     - 0.317
   * - Correction, buffer 0
     - distributor
     - u_buf0_station3 merge
     - 32
     - 429
     - E100%
     - 0
     - 8.096
     - 0.523
     - 0.191
   * - Correction, buffer 0
     - u_buf0_station3 merge
     - u_buf0_station3 port B
     - 32
     - 206
     - E73% N27%
     - 0
     - 7.949
     - 0.759
     - 0.267
   * - Correction, buffer 1
     - distributor
     - u_buf1_station0 merge
     - 32
     - 63
     - W85% N13% S2%
     - 5
     - 7.487
     - 0.847
     - 0.348
   * - Correction, buffer 1
     - u_buf1_station0 merge
     - u_buf1_station0 port B
     - 32
     - 925
     - S52% W48%
     - 32
     - 7.072
     - 1.103
     - 0.384
   * - Correction, buffer 1
     - distributor
     - u_buf1_station1 merge
     - 32
     - 383
     - W31% E30% N21% S18%
     - 28
     - 7.312
     - 0.816
     - 0.249
   * - Correction, buffer 1
     - u_buf1_station1 merge
     - u_buf1_station1 port B
     - 32
     - 388
     - S78% E18% N4%
     - 3
     - 6.915
     - 0.854
     - 0.315
   * - Correction, buffer 1
     - distributor
     - u_buf1_station2 merge
     - 32
     - 40
     - E99% N1%
     - 0
     - 8.170
     - 0.710
     - 0.250
   * - Correction, buffer 1
     - u_buf1_station2 merge
     - u_buf1_station2 port B
     - 32
     - 834
     - S54% E46%
     - 32
     - 7.362
     - 1.240
     - 0.459
   * - Correction, buffer 1
     - distributor
     - u_buf1_station3 merge
     - 32
     - 138
     - E100%
     - 0
     - 8.086
     - 0.526
     - 0.182
   * - Correction, buffer 1
     - u_buf1_station3 merge
     - u_buf1_station3 port B
     - 32
     - 327
     - E87% S13%
     - 2
     - 7.190
     - 0.779
     - 0.287
   * - Port A command, buffer 0
     - scan sequencer
     - u_buf0_station0
     - 12
     - 2134
     - W44% S40% N15%
     - 2
     - 5.600
     - 1.312
     - 0.485
   * - Port A command, buffer 0
     - scan sequencer
     - u_buf0_station1
     - 12
     - 1386
     - E39% N34% S27%
     - 10
     - 5.230
     - 0.709
     - 0.259
   * - Port A command, buffer 0
     - scan sequencer
     - u_buf0_station2
     - 12
     - 1801
     - E51% S29% N20%
     - 2
     - 6.040
     - 0.963
     - 0.361
   * - Port A command, buffer 0
     - scan sequencer
     - u_buf0_station3
     - 12
     - 1414
     - E70% S30%
     - 1
     - 5.885
     - 0.977
     - 0.367
   * - Port A command, buffer 1
     - scan sequencer
     - u_buf1_station0
     - 12
     - 1112
     - S100%
     - 0
     - 6.593
     - 1.268
     - 0.470
   * - Port A command, buffer 1
     - scan sequencer
     - u_buf1_station1
     - 12
     - 365
     - S100%
     - 0
     - 7.307
     - 0.670
     - 0.242
   * - Port A command, buffer 1
     - scan sequencer
     - u_buf1_station2
     - 12
     - 801
     - S100%
     - 0
     - 6.720
     - 0.961
     - 0.360
   * - Port A command, buffer 1
     - scan sequencer
     - u_buf1_station3
     - 12
     - 694
     - S59% E41%
     - 0
     - 6.727
     - 0.976
     - 0.367
   * - Port A command, buffer 0
     - u_buf0_station0 port_a_fix
     - u_buf0_station0 read_fix
     - 1
     - 1108
     - W99% N1%
     - 0
     - 7.929
     - 1.179
     - 0.443
   * - Port A command, buffer 0
     - u_buf0_station1 port_a_fix
     - u_buf0_station1 read_fix
     - 1
     - 1184
     - E49% N29% S22%
     - 0
     - 6.328
     - 2.619
     - 1.005
   * - Port A command, buffer 0
     - u_buf0_station2 port_a_fix
     - u_buf0_station2 read_fix
     - 1
     - 964
     - E100%
     - 0
     - 7.731
     - 1.350
     - 0.501
   * - Port A command, buffer 0
     - u_buf0_station3 port_a_fix
     - u_buf0_station3 read_fix
     - 1
     - 127
     - S58% E42%
     - 0
     - 8.357
     - 0.950
     - 0.345
   * - Port A command, buffer 1
     - u_buf1_station0 port_a_fix
     - u_buf1_station0 read_fix
     - 1
     - 34
     - S100%
     - 0
     - 8.456
     - 0.921
     - 0.337
   * - Port A command, buffer 1
     - u_buf1_station1 port_a_fix
     - u_buf1_station1 read_fix
     - 1
     - 58
     - S72% E28%
     - 0
     - 8.089
     - 1.245
     - 0.456
   * - Port A command, buffer 1
     - u_buf1_station2 port_a_fix
     - u_buf1_station2 read_fix
     - 1
     - 24
     - S99% E1%
     - 0
     - 8.754
     - 0.643
     - 0.228
   * - Port A command, buffer 1
     - u_buf1_station3 port_a_fix
     - u_buf1_station3 read_fix
     - 1
     - 62
     - E100%
     - 0
     - 8.840
     - 0.645
     - 0.234
   * - Deinterleaver write, buffer 0
     - deinterleaver
     - u_buf0_station0
     - 23
     - 1063
     - N48% W42% S9%
     - 27
     - 5.623
     - 1.123
     - 0.426
   * - Deinterleaver write, buffer 0
     - deinterleaver
     - u_buf0_station1
     - 23
     - 1745
     - N53% W37% S9% E1%
     - 28
     - 5.724
     - 1.533
     - 0.583
   * - Deinterleaver write, buffer 0
     - deinterleaver
     - u_buf0_station2
     - 23
     - 2531
     - N51% W29% E11% S9%
     - 36
     - 4.964
     - 1.588
     - 0.618
   * - Deinterleaver write, buffer 0
     - deinterleaver
     - u_buf0_station3
     - 23
     - 2151
     - N41% W30% E18% S11%
     - 37
     - 4.891
     - 1.537
     - 0.621
   * - Deinterleaver write, buffer 1
     - deinterleaver
     - u_buf1_station0
     - 23
     - 691
     - W50% S46% N4%
     - 49
     - 6.322
     - 1.107
     - 0.408
   * - Deinterleaver write, buffer 1
     - deinterleaver
     - u_buf1_station1
     - 23
     - 1373
     - S59% W35% N5% E1%
     - 22
     - 5.315
     - 1.532
     - 0.573
   * - Deinterleaver write, buffer 1
     - deinterleaver
     - u_buf1_station2
     - 23
     - 2158
     - S40% W23% E21% N16%
     - 68
     - 4.571
     - 1.568
     - 0.612
   * - Deinterleaver write, buffer 1
     - deinterleaver
     - u_buf1_station3
     - 23
     - 1752
     - S29% W27% E24% N20%
     - 35
     - 4.934
     - 1.509
     - 0.588
   * - Drain read, buffer 0
     - u_buf0_station0
     - drain capture
     - 32
     - 1334
     - N100%
     - 18
     - 6.306
     - 1.394
     - 0.537
   * - Drain read, buffer 0
     - u_buf0_station1
     - drain capture
     - 32
     - 549
     - N100%
     - 0
     - 6.846
     - 1.200
     - 0.441
   * - Drain read, buffer 0
     - u_buf0_station2
     - drain capture
     - 32
     - 781
     - N100%
     - 16
     - 6.931
     - 1.352
     - 0.505
   * - Drain read, buffer 0
     - u_buf0_station3
     - drain capture
     - 32
     - 701
     - N78% E22%
     - 14
     - 6.549
     - 1.375
     - 0.513
   * - Drain read, buffer 1
     - u_buf1_station0
     - drain capture
     - 32
     - 2439
     - W45% N37% S18%
     - 30
     - 5.183
     - 2.030
     - 0.810
   * - Drain read, buffer 1
     - u_buf1_station1
     - drain capture
     - 32
     - 1653
     - S31% E30% N27% W12%
     - 0
     - 4.821
     - 2.445
     - 0.985
   * - Drain read, buffer 1
     - u_buf1_station2
     - drain capture
     - 32
     - 1885
     - E48% N30% S22%
     - 25
     - 5.461
     - 1.734
     - 0.669
   * - Drain read, buffer 1
     - u_buf1_station3
     - drain capture
     - 32
     - 1487
     - E58% N37% S5%
     - 33
     - 6.198
     - 1.540
     - 0.604
   * - Drain read
     - drain capture
     - drain
     - 16
     - 394
     - N72% E28%
     - 1
     - 7.251
     - 0.722
     - 0.261
   * - Drain address, buffer 0
     - drain
     - u_buf0_station0
     - 11
     - 2529
     - S47% W34% N12% E8%
     - 12
     - 4.746
     - 2.596
     - 1.003
   * - Drain address, buffer 0
     - drain
     - u_buf0_station1
     - 11
     - 1745
     - S45% E32% N23%
     - 21
     - 4.548
     - 3.036
     - 1.170
   * - Drain address, buffer 0
     - drain
     - u_buf0_station2
     - 11
     - 1416
     - E61% S20% N19%
     - 1
     - 6.355
     - 1.744
     - 0.648
   * - Drain address, buffer 0
     - drain
     - u_buf0_station3
     - 11
     - 990
     - E78% S22%
     - 1
     - 6.523
     - 1.723
     - 0.652
   * - Drain address, buffer 1
     - drain
     - u_buf1_station0
     - 11
     - 1790
     - S88% E12%
     - 11
     - 4.944
     - 1.822
     - 0.688
   * - Drain address, buffer 1
     - drain
     - u_buf1_station1
     - 11
     - 1004
     - S86% E14%
     - 11
     - 6.051
     - 1.662
     - 0.631
   * - Drain address, buffer 1
     - drain
     - u_buf1_station2
     - 11
     - 676
     - S76% E24%
     - 0
     - 6.414
     - 1.147
     - 0.413
   * - Drain address, buffer 1
     - drain
     - u_buf1_station3
     - 11
     - 258
     - E57% S43%
     - 0
     - 7.207
     - 1.029
     - 0.384
   * - Flag read
     - flag port
     - flag word register
     - 32
     - 756
     - W86% N14%
     - 4
     - 7.601
     - 0.946
     - 0.344
   * - Flag read
     - scan sequencer
     - flag read request
     - 11
     - 19
     - W65% S35%
     - 0
     - 8.019
     - 0.300
     - 0.090
   * - Flag read
     - flag read request
     - flag port
     - 11
     - 711
     - W100%
     - 0
     - 8.010
     - 0.908
     - 0.320
   * - Flag write
     - deinterleaver
     - flag port
     - 75
     - 227
     - W93% N7%
     - 37
     - 3.620
     - 0.557
     - 0.201
   * - Flag write
     - partition edge
     - flag update input
     - 42
     - 42
     - W70% S16% N14%
     - 0
     - 8.498
     - 0.456
     - 0.153
   * - Flag write
     - flag update input
     - flag queue
     - 42
     - 475
     - W96% N4%
     - 127
     - 6.763
     - 0.599
     - 0.204
   * - Flag write
     - flag queue
     - flag port
     - 43
     - 402
     - W96% N4%
     - 3
     - 6.341
     - 0.690
     - 0.243
   * - Burst indicators
     - u_bis port
     - bank-pair select
     - 16
     - 2103
     - W61% N29% S10%
     - 9
     - 6.279
     - 1.688
     - 0.658
   * - Burst indicators
     - scan sequencer
     - u_bis port
     - 9
     - 290
     - W67% S33%
     - 0
     - 8.340
     - 0.602
     - 0.212
   * - Burst indicators
     - deinterleaver
     - u_bis port
     - 18
     - 277
     - W55% S45%
     - 0
     - 8.527
     - 0.553
     - 0.194

Run
===

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Command
     - ``make bus-report``
   * - Chip database
     - Final stage of hawfinch_chip, ``build/hawfinch_chip/final.def``
       (SHA-256 beginning e8e3ab98149c), routed on Metal1 to Metal5
   * - Parasitics
     - The stage's extraction, ``build/hawfinch_chip/final.spef`` (SHA-256
       beginning 13d3b2bbcb38), read at both corners
   * - Partition
     - Its routed timing views, ``build/hawfinch_decoder/routed_views``
       (slow Liberty efc3447706e5, fast 970fdbe58a42)
   * - Source
     - Commit 68084e3 with the chip's clock-tree, routing and extraction
       stages not yet committed, which the report prints as 68084e3+changes
   * - Constraints
     - ``constraints/hawfinch_chip.func.sdc``, clocks propagated
   * - Output
     - ``build/bus/bus_report.csv`` and ``build/bus/bus_report.log``

The same command on the placed chip (``make bus-report BUS_STAGE=placed``),
with wires estimated from the placement and ideal clocks, gave a worst setup
slack of 3.177 ns on the same flag write and a worst hold slack of 0.174 ns on
the same flag read request.


Running the report
==================

``make bus-report`` runs ``scripts/bus_report.tcl`` in OpenROAD. It builds
nothing, and it reads the chip's final stage once its SPEF exists and the
placed stage before that. You can point it at another stage with these
variables.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``BUS_STAGE``
     - ``final`` when ``build/hawfinch_chip/final.spef`` exists, else
       ``placed``
     - Stage whose DEF is read
   * - ``BUS_DEF``
     - ``build/hawfinch_chip/$(BUS_STAGE).def``
     - Chip DEF, whose file name must be a stage name (placed, cts, grt,
       route, eco or final)
   * - ``BUS_SPEF``
     - The final stage's SPEF, empty for other stages
     - Extracted parasitics. When empty, the wires are estimated from the
       placement.
   * - ``BUS_DIR``
     - ``build/bus``
     - Log, CSV and a readable copy of the DEF

The script reads the kit's LEF and Liberty, the partition's views at the slow
and fast corners, the DEF and the functional constraints. Clocks are
propagated from the clock-tree stage on and ideal before it, but for the
forwarded host clocks. For each segment it takes the registers that match a
start pattern and an end pattern. A cell lies on the segment when it is in the
fanout of a start register and the fanin of an end register. The nets driven
by the start registers and by those cells are the segment's nets, and their
routed shapes, vias left out, give the layers, the bands and the wire length.
The worst setup path is found at the slow corner and the worst hold paths at
the slow and fast corners.

It prints each segment as it finds and times it, then the table, and writes
the CSV, which also holds each segment's worst setup path, its routed wire
length and the run's stage, wires, clocks and commit. It fails with a line
that begins ``bus: FAIL`` when a file is missing or empty, when the DEF or the
constraints do not read cleanly, when a SPEF does not read or leaves a net of
a segment without parasitics, when a pattern matches no register, when no
path joins a segment's registers, when a segment has no constrained path at
a corner, or when a net of a segment has no wire in a routed database.
Negative slack is reported and counted but does not fail the run.

``make test-bus-report`` adds a segment whose start pattern matches nothing
and passes only when the report fails with the matching message. It printed::

  bus: FAIL Test, nowhere to bank-pair select: no register matches u_core/u_no_such_unit/data*

The missing-parasitics check was seen to fail once, by hand, on a SPEF of the
placed chip's estimated wires from which the net
u_core/u_buf0_station1/read_data[3] had been removed. That case is not a make
target.

This OpenROAD's DEF reader rejects a blockage that is both soft and partial,
which the layout tool writes for the band round the partition. The script
therefore reads a copy of the DEF in ``BUS_DIR`` with SOFT removed from those
blockages. Placement blockages take no part in any figure.


What was not measured
=====================

* The partition's side of its edge. The bank-pair select, the flag word
  register and the partition-edge registers end or begin the segments here,
  and the paths from them into the partition and out of it are left to the
  port budgets of each level and to the flat timing.
* The shift mode. Only the functional constraints are read.
* RC corners. The final stage has one extraction, and it is used at both the
  slow and the fast corner.
* The clock trunk's wires. The SPEF gave 696 warnings on the nets
  clock_trunk_0 to clock_trunk_4, whose names are also those of the trunk
  buffers, so their parasitics were not read in this session. Both ends of
  every segment here are clocked through the whole trunk, so its missing wire
  delay does not change these slacks, but it would change clock latencies
  read from such a session.
* Crosstalk. The slack includes no coupling delay or noise.
* Route length per bit. The table's length is between means, and the CSV's
  wire length is the whole length of the segment's nets, so a net shared with
  another segment or with other loads counts whole.
* Inverters as repeaters. Only buffers are counted, and an inverter between
  two registers is taken as logic.
* The clock branch that each station shares with its macro, and the distance
  of each station register from its macro's pins. The report gives means, and
  the registers named under Stations were looked up in the DEF by hand.
