Release 1.3's metal-only change
===============================

These files made release 1.3, the acknowledge phase bit added in metal
alone to the routed top of release 1.2 (specification, section Release 1.3
change). They are kept as they stood at commit 7fc0d2f, the commit of
release 1.3, and run only from a checkout of that commit, where they stand
at their own paths: ``eco/ack_phase/`` (the RTL, model, bench and
four-state patches, the change stage ``eco.tcl`` and its synthesis
settings ``config.mk``), ``flow/handoff/eco_report.tcl``,
``signoff/fbr_top_eco1.toml`` and ``designs/fbr_top_eco1.json``. There,
``make eco-source``, ``make eco-final`` and ``make signoff`` use them.

From commit ec360be on, the RTL of the change stands in ``rtl/``,
``model/``, ``tb/`` and ``tests/``, and every level is laid out from it, so
the build and CI of this tree use none of these files.
