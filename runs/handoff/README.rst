Gate-level summaries
====================

Each summary here is written by the script named on its last line, on the final netlists of
run fourteenth-3 (release 1.1), whose ``make signoff`` steps run these scripts without
``--record``; the summaries were copied here from its ``build/gate/`` unchanged, which is what
``--record`` does.
They are memory BIST with a fault on each macro in turn (``bist_summary.txt``), scan shift and
one capture cycle through every chain (``scan_summary.txt``), the sustained workload
(``workload_summary.txt``) and the four-state power-up (``four_state_summary.txt``). The run
is described in ``runs/fourteenth_pass.rst``. Release 1.0's summaries, from run tenth-2, are
those of this folder at commit ``1dceeed``.
