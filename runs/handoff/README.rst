Gate-level summaries
====================

Each summary here is written by the script named on its last line, with ``--record``, on the
final netlists of run sixth-4 (``chinook_acq``) and run fifth-0 (``fit_engine``): memory BIST
with a fault on each macro in turn (``bist_summary.txt``), scan shift and one capture cycle
through every chain (``scan_summary.txt``), the sustained workload (``workload_summary.txt``)
and the four-state power-up (``four_state_summary.txt``). The runs are described in
``runs/sixth_pass.rst``.
