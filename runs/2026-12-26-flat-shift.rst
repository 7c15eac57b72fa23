Flat timing in mode shift
=========================

``make flat-timing`` reported mode shift as passing in release 1.0, but
its own endpoint count gave it away: 717 setup endpoints timed in mode
shift against 41,388 in mode func. On release 1.0's final files, with the
top's shift SDC::

    check_setup: There are 39808 unconstrained endpoints.
    report_checks -unconstrained -to u_band0/_33901_/SI  ->  No paths found.

The shift figures of release 1.0 (setup +873.7 ps, hold +23.3 ps at FF)
were those of ``rst_n``'s path and the top's flops outside the root gates.

Cause
-----

The shift SDC holds ``scan_en`` at 1 on its port, which is right for
sign-off, and the constant reaches the SE pin of all 351 clock gates (the
five root gates and 346 inside the partitions). OpenSTA then disables the
ICG's unconditional CLK to GCLK arc, the only one that passes a rising
edge, and keeps the conditional arc ``ENA+(!ENA*SE)``, which passes the
falling edge alone::

    report_edges -from u_band0_gate.u_icg/CLK -to u_band0_gate.u_icg/GCLK
    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 43.03:44.90
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 46.85:48.90

Every register behind a gate lost its clock, which is every partition flop
and the top's flops behind the root gates. In mode func SE is 0 and the
rising arc stays, so func was complete.

Fix
---

``scripts/flat_timing.tcl`` now moves a port's case analysis to the cell
pins that it reaches through buffers and inverters and leaves free every
clock gate pin that it would hold at 1. In mode shift the 20,072 scan
flops' SE pins are held at 1 and the 351 gates' SE pins are free
(``case_analysis.rpt``). A gate with SE free passes the clock as with SE at
1, and its two falling arcs differ by under 1 ps. Neither SDC changed.

The script also fails now when a clock gate passes no rising edge, when a
judged endpoint is untimed (register data inputs in mode func, scan inputs,
lockup latches and ``scan_out`` in mode shift) other than under an
exception that the SDC states, and when a chain does not run from its
``scan_in`` to its ``scan_out``. On release 1.0's set-up it failed::

    FAIL  clock_gates/shift/slow  351 of 351 pass no rising edge: u_band0/_33817_ u_band0/_33818_ u_band0/_33819_
    FAIL  untimed/shift/slow  19763 of 20096 judged endpoints untimed (scan_input, scan_out, latch_data), classes in untimed.rpt
    info  endpoints/shift/slow  setup: 717 timed, 0 negative

On release 1.0's final files with the new set-up:

============ ========================= ============ ============
Mode, corner Endpoints timed           Setup WNS    Hold WNS
             (setup, hold)
============ ========================= ============ ============
func, SS     41,388, 41,386            +5.4 ps      +18.2 ps
func, FF     41,388, 41,386            not judged   +8.0 ps
shift, SS    41,404, 41,402            +873.7 ps    +18.2 ps
shift, FF    41,404, 41,402            not judged   +8.0 ps
============ ========================= ============ ============

Over the chains alone the worst setup was +4,570.2 ps at SS (chain 7), the
worst hold +18.2 ps at SS (chain 3) and +8.0 ps at FF (chain 2), and the
lockup latches held by at least +58.3 ps at SS and +27.3 ps at FF. Each
chain passes 261 or 262 top flops, 1,532 band flops, 715 or 716 synthesis
flops and two lockup latches. The SDFH cells' D and SI checks have arcs
without a condition, so functional paths are timed in mode shift too, and
the worst hold path is the same scan path in both modes.
