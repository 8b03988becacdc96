Run 13: setup guard during hold repair
======================================

Run 13 tried to keep hold repair from spending the last setup slack. During
each hold repair of the clock and route stages, the setup uncertainty was
raised by 15 ps and restored after, so that the repair would see 15 ps less
setup slack than there was. The settings were those of run 12 otherwise,
and the change was not committed.

The clock stage inserted 5,665 hold cells against 5,667 in run 12 and
ended at +7.8 ps of setup at SS against +16.5 ps. The guard did not
change where the hold cells went, so the run was stopped in detailed
routing.
