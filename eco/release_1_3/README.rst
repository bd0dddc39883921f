.. ---------------------------------------------------------------------------
.. README.rst: release 1.3 metal-only fix
.. ---------------------------------------------------------------------------

Release 1.3 metal-only fix
==========================

These files made release 1.3's STATUS.CFG_ERR in metal alone on release 1.2's
routed top (run R29). From release 2.0 the flag is part of the RTL and the
layout is built from it, so the current tree neither builds nor checks them.
They run at commit 4feceba, from the places that commit gives them:
``eco/`` (design.json, rtl.patch, tb.patch, start.sha256),
``flow/komarno_rcp/cfg_err.tcl``, ``scripts/eco/find_nets.py``,
``signoff/komarno_rcp_eco.toml``, ``mk/eco.mk`` and ``mk/drc.mk``, where
``make signoff`` rebuilds the fixed top and signs it off.
