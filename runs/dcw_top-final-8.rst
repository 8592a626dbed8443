.. ===========================================================================
.. dcw_top-final-8.rst : partition clock pins and the top's setup by interface
.. ===========================================================================

==================================================
dcw_top final-8: partition clocks and setup by interface
==================================================

Flat timing of the top at 5342952 (make checks-flat) missed hold at SS by
6.4 ps in both modes, from l2_fill_data[312] into u_fill.fill_data[312]. The
port budgets count from the mean clock arrival of every register, and in
the flat design 18,700 of its 20,600 registers sit inside the partitions.
The arrivals of each register group, midway between early and late, were
measured on the flat design with its extraction (the same netlists, SPEF and
SDC as make checks-flat):

=====================  ===========  ===========  ===========  ===========
Registers, mean ps     SS before    SS after     FF before    FF after
=====================  ===========  ===========  ===========  ===========
top, fill               389.4        417.7        213.1        230.9
top, request, return    385.9        412.6        214.7        230.4
walker                  349.2        391.2        204.0        231.5
bank 0                  356.4        425.2        218.8        252.0
bank 1                  351.3        425.4        209.3        251.4
bank 2                  342.3        419.6        204.9        243.3
bank 3                  356.1        414.5        218.7        246.4
all registers           354.4        416.3        211.8        244.3
=====================  ===========  ===========  ===========  ===========

At SS the top's registers came 31 to 35 ps after the partitions' and 35 ps
after the mean, while at FF they were balanced. The tree builder balances
the top's registers against each partition's view at its
max_clock_tree_path, the latest register inside it, and the midpoint of the
view's minimum and maximum (169 ps for the bank at SS) lies within 3 ps of
the bank's mean register latency (166 ps). The clock tree stage now gives
each partition's clock pin BUFx4 buffers of about 30 ps until the pin's
arrival plus that midpoint is within half a buffer of the top registers'
mean at SS (flow/scripts/cts_top.tcl):

.. code-block:: text

   [INFO FLW-0941] Partition clock u_bank0: 1 buffers, pin 236.4 to 268.8 ps, insertion 169.2 ps, top registers 424.5 ps, gap -13.5 ps at SS.
   [INFO FLW-0941] Partition clock u_walker: 0 buffers, pin 279.0 to 279.0 ps, insertion 131.9 ps, top registers 424.5 ps, gap 13.6 ps at SS.

Each bank took one buffer and the walker none. The walker's new tree
(dcw_walker-cts-2) puts its gates' clock pins early, so the midpoint of its
view (131.9 ps) lies some 23 ps under its registers' mean, and the walker's
registers end 21 to 26 ps before the top's at SS. At FF the partitions now
come up to 21 ps after the top's registers. Flat timing then passes:

=========================================  ==========  ==========
make checks-flat, ps                       5342952     bb86b0d
=========================================  ==========  ==========
setup at SS, func                          +2.6        +14.1
hold at SS, func and shift                 -6.4        +14.8
hold at FF, func and shift                 +14.3       +13.9
=========================================  ==========  ==========

The top's own routed timing (final report at SS) went from +9.9 ps to
+20.9 ps of setup, with hold +13.3 ps at FF.

Setup at SS by interface
------------------------

The worst path of each interface of the routed top at bb86b0d, from the
top's timing at SS with its extraction and the partitions' views. Cell delay
includes the partition's clock-to-output in its view and every repeater, and
wire delay is the interconnect alone.

=========================  ======  ======  ======  ==========================================
Interface                  slack   cells   wire    worst path
=========================  ======  ======  ======  ==========================================
bank to walker             +20.9   364.6   36.8    u_bank3/lookup_ready to u_walker/lane_grant[0]
bank return to top         +25.7   655.9   52.7    u_bank1/ret_lane[0] to desc_ret_data[759]
partition scan out         +23.9   210.0   42.9    u_bank1/scan_out[1] to scan_out[3]
L2 fill in to top          +27.2   251.0   29.9    l2_fill_data[85] to u_fill.fill_data[85]
top to bank fill           +31.7   520.0   42.2    u_fill.fill_data[355] to u_bank0/fill_data[355]
walker to bank             +51.0   539.6   39.0    u_walker/lane_valid[3] to u_bank3/lookup_addr[35]
inputs to walker           +55.7   24.5    0.6     seq_req_valid to u_walker/seq_req_valid
top to outputs             +63.7   322.2   18.2    desc_ret_data[835] register to its port
=========================  ======  ======  ======  ==========================================

No class is held by wire. Interconnect is 5 to 17% of each path, and the
repair has already buffered every long net. The L2 fill inputs and the
partitions' scan outputs cross the die through four to six repeaters
between the L2 pins above the middle banks, the fill register and the
banks' pin faces, so they are held by distance. Moving the fill register
towards the L2 pins would take the same distance out of the top-to-bank fill
class, which has 4.5 ps more. Neither was changed.
