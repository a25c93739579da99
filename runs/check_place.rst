Placement gates
===============

``make check-place`` (``flow/check_place.tcl``, once for each mode's SDC) fails
the flow through placement on a constraint that matches nothing, an
unconstrained endpoint (``check_setup``), an illegal or unfixed macro, and an
unconnected supply (``check_power_grid`` on VDD and VSS and every supply pin).

On the placement of commit f861e96 with the constraints of that time both
modes are clean::

  check_place: clean with constraints/redm_func.sdc
  check_place: clean with constraints/redm_shift.sdc

To see it fail, a copy of the functional SDC was given one more line naming a
port that does not exist (``set_false_path -from [get_ports fft_vallid]``).
The gate then stopped with exit 1::

  FAIL sdc: [WARNING STA-0366] port 'fft_vallid' not found. Near it: fft_valid.
  FAIL sdc: [WARNING STA-0471] set_false_path does nothing: one of its lists is empty.
  check_place: 2 failures in /tmp/bad/redm_func.sdc

The other three kinds of failure were not provoked.
