Partition write bus rule
========================

The top's functional SDC times the partition write bus (``cfg_sel``,
``cfg_addr``, ``cfg_data``) over two cycles. Its only check was
``tb/fbr_tb_cfg_bus.sv``, bound into the bench by ``tb/run.sh``, so it ran
in ``make bench`` on the RTL alone, and no run held a ``cfg_valid`` high
for a second edge.

Sign-off's bench
----------------

The check could not be bound into the bench that ``design.json`` gives the
sign-off command. Its design check refused each form tried, at every
level, under its item ``bench/inside``:

=================================================== ====== ================================================
Form                                                Level  Refusal
=================================================== ====== ================================================
checker bound to the partitions' ports              top    ``bind fbr_band``, ``bind fbr_synth``
checker bound to the decoder's ports                band   ``bind fbr_top_decoder``, ``bind fbr_tb``
bench module reading the top's nets                 band   ``dut.synth_cfg_valid``, ``dut.part_cfg_sel``
=================================================== ====== ================================================

The top's ports do not carry the bus, and the RTL is frozen, so no
assertion can go into the design. The check stays in ``make bench``, and
the rule is proven instead.

Proof
-----

``make formal`` proves on the decoder alone, with every input free
(configuration words, partition ``cfg_ready`` and ``cfg_done``, drain and
frame strobes), that for each of the five partitions the bus is unchanged
at every edge at which its ``cfg_valid`` is high, and over the edge that
takes the write. ABC's PDR proves all ten assertions in about 2 s, and
covers show each ``cfg_valid`` rising one edge after the bus is loaded (two
for the synthesis partition). k-induction with Z3 left the proof undecided
at depths 12 and 20. The proof failed on two decoders patched outside the
repository::

    select and address loaded in DECIDE:
      failed assertion fbr_formal_cfg_bus.\g_part[0].bus_loaded_before ... step 6
    coefficient write's select and address loaded at the WRITE_REQUEST handshake:
      failed assertion fbr_formal_cfg_bus.\g_part[0].bus_held_over_take ... step 7

The proof runs in CI. Sign-off's equivalence check carries the decoder's
behaviour to the netlists.

Held cfg_valid
--------------

A partition takes a write at the first edge at which its ``cfg_valid`` is
high, so the design never holds it for a second edge (interface document,
section Writes to the partitions). The bench check now fails when it sees
that happen, and when a run ends with no edge checked. It was seen to fail
on a band configuration port whose ``cfg_ready`` follows ``cfg_valid``
(``BENCH FAIL cycle 19: cfg_valid of u_band0 high for a second edge``) and
on a decoder that never raises ``cfg_valid`` (``BENCH FAIL cfg bus check saw
no edge with a partition's cfg_valid high``).

SDC
---

The proof's reading showed that ``set_multicycle_path -from`` the bus
registers also gave two cycles to each register's own path back into
itself, which must settle in one after a load. The exception now names the
partitions' pins with ``-through``. On release 1.0's routed top the path
from ``u_decoder.part_cfg_data[0]`` to ``u_band0/cfg_data[0]`` is required
at 1,776 ps (two cycles), and the same register's path to its own D at
888 ps.
