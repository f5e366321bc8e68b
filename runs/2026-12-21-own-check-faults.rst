Planted faults of the own checks and the rebuilt sensor views
=============================================================

Until now no sign-off run had shown that the project's own checks can fail:
every level's configuration had no ``[[fault]]`` entry, and the committed
sensor views were not compared with their generator. This record covers the
runs that added both (faults-1 and rebuilt-1 in ``runs/runs.csv``), on the
final layouts of every level in the branch's own build folder, whose top
holds 180,435 cells in all levels.

Sensor views
------------

``make views-sensor`` writes the LEF and the three Liberty files to
``build/sensor/``, and the top's configuration names them under
``[[rebuilt]]``. On the committed views::

  PASS  rebuilt      4 of 4 items passed, 0 s

With the LEF's width changed to 31 um and the SS enable setup to 1500 ps in
the work tree, then restored::

  fail views/sensor/pcm_thermal_sensor.lef: differs from build/sensor/pcm_thermal_sensor.lef
  fail views/sensor/pcm_thermal_sensor_SS.lib: 1 entries differ from build/sensor/pcm_thermal_sensor_SS.lib:
       pcm_thermal_sensor/enable/timing/rise_constraint/values (1500 against 2000)

Planted faults
--------------

The sign-off runs each command on a clean copy of the project and its build,
where it must pass, and again after planting the fault, where it must fail
and print the expected text. Each run used ``-j 2``.

==============================  ===========  ================================================  ======
fault                           level        printed on the fault                              result
==============================  ===========  ================================================  ======
``scan_enable_cut``             slice        ``1 of 6 chains do not shift, such as chain 0``   pass
``descriptor_sram_off_edge``    miss buffer  ``u_descriptor.u_ram is not on the north edge of  pass
                                             the core``
``alarm_without_reset``         top          ``225 unknown values ... (ot_alarm)``             pass
``sensor_off_centre``           top          ``sensor centre at 381.1 145.2, planned 387.1     pass
                                             145.2`` and 452 keep-out failures
``slice_all_slvt``              top          ``40.8% of the placed cells are SLVT``            pass
``missbuf_clock_late``          top          ``clk insertion differs by 0.072 ns`` at SS,      pass
                                             setup -6 ps at SS, hold -6 ps at FF
``chains_crossed_at_slice``     top,         ``chain 4 ends on scan_out[5]``                   pass
                                release
==============================  ===========  ================================================  ======

The slice's entry took 131 s and the miss buffer's 12 s. The top's four
entries that run in every whole run took 315 s together (``signoff run
signoff/pcm_top.toml --only faults``), and all five took 1019 s with the
release mark taken off in the work tree, most of it the top's clean scan
shift of about 11 minutes. A whole run of the top adds about 5 minutes for
its faults, and a release run about 17.

The miss buffer's clock input wire, 20 times as resistive, moved its
registers' clock by 48 ps at SS and 60 ps at FF against the clean run::

  flat timing clocks func SS offset 0.0241 ns     (clean)
  flat timing clocks func SS offset 0.0717 ns     (fault)

What was not run
----------------

The release entry was checked only with its mark taken off, because
``--release`` refuses ``--only``. The target entry judges the SRAM count and
the SLVT share alone, because the cell count and the summed drop fail on the
clean design. The flat timing entry reads the flow's final netlists and its
one extraction for both corners, not the sign-off's parasitics, so its clean
pass (setup +3 ps at SS, hold +13 ps at FF) is an estimate. No whole sign-off
run was made.
