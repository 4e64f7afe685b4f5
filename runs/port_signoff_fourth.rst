Partition: whole sign-off of run S
==================================

Flat timing across the hierarchy found the partition's scan hops from the tx
clock to the ring clock missing hold by up to 146 ps in the functional mode,
where ``scan_en`` holds them unused: at the top the link clocks enter from the
outer edge and the ring clock through the top's tree. The partition then
declared the link and ring clocks unrelated with clock groups, and its whole
run on that layout failed only in the crossing bounds::

    fail crossings/func: tx_clk to ring_clk: no bound on the paths to u_ring_node.u_status_sync.stage_1[6]$_DFF_P_/SI;
        ring_clk to rx_clk: no bound on the paths to u_port_ctrl.u_rx_request_sync.stage_1$_DFF_P_/SI

The two scan hops are now bounded by one core period and their hold check is
cut, like the partition's crossings (``constraints/ffbr_port_func.sdc``). The
partition was rebuilt as run S (``make route-port spef-port
PORT=build/port4``) and run whole::

    signoff run signoff/ffbr_port.toml -D layout=build/port4 -D stage=route -j 6 --record

which took about 30 minutes beside other runs and ended::

    SIGNOFF PASS ffbr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ==================  ==================  ==================
figure                     run M               run S               limit
=========================  ==================  ==================  ==================
setup slack, SS            +17.0 ps            +16.7 ps            0
hold slack, FF             +8.4 ps             +8.8 ps             0
core clock latency         207.7 ps            208.4 ps            590 ps with trunk
core clock skew            15.1 ps             13.8 ps             80 ps
IR drop                    0.688%              0.888%              1.0% (share)
power under the workload   27.8 mW             27.8 mW             none
mutants, control mutants   96.7%, 95.0%        96.7%, 95.0%        bench's bars
lines, branches covered    99.6%, 99.2%        99.6%, 99.2%        90%
=========================  ==================  ==================  ==================

The recorded figures in ``runs/signoff.csv`` are this run's. The memories
have typical views only, so their paths, power and drop are estimates.
