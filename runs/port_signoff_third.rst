Partition: whole sign-off of run M
==================================

Run M is the partition rebuilt from a clean build folder on a new machine
(``make route-port spef-port``, 8 threads). Its routed database, DEF and GDS
equal run L's, so the layout is the one that signed off in
``runs/port_signoff_second.rst``. The bench had meanwhile gained its directed
cases (the workload run is 4 us longer), and the top's RTL had changed.

The first whole run::

    signoff run signoff/ffbr_port.toml -D stage=route -j 8

ended::

    SIGNOFF FAIL ffbr_port (not signed off): 28 passed; failed: record

The record held the power window and power of the old bench::

    fail bench_power_from_ns: 15162, recorded as 11402 (within 228)
    fail bench_power_to_ns: 18833, recorded as 14999 (within 300)
    fail power_mw: 27.78, recorded as 26.462 (within 0.529)

The run was repeated with ``--record``, which wrote the 18 figures to
``runs/signoff.csv``, and ended::

    SIGNOFF PASS ffbr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ===================  ==================  ==================
figure                     second run (L)       this run (M)        limit
=========================  ===================  ==================  ==================
setup slack, SS            +17.0 ps             +17.0 ps            0
hold slack, FF             +8.4 ps              +8.4 ps             0
core clock latency         208 ps               207.7 ps            590 ps with trunk
core clock skew            15.1 ps              15.1 ps             80 ps
IR drop                    0.635%               0.688%              1.0% (share)
power under the workload   26.5 mW              27.8 mW             none
mutants, control mutants   not recorded         96.7%, 95.0%        bench's bars
lines, branches covered    not recorded         99.6%, 99.2%        90%
=========================  ===================  ==================  ==================

The drop rose with the power, since the workload window now lies later in the
longer run. The memories have typical views only, so their paths, power and
drop are estimates.
