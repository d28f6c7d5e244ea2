# Shift at 200 MHz with random fill in every chain. The window starts once
# every chain has been filled, and the register files are held off. The
# partitions count with the power of the partition run that the top finds,
# which has to be the partition's shift run for this variant.
[power]
mode = "shift"
# clk is stopped in the test modes; the bench takes the shift clock's 5 ns as
# its period so that the run's clock matches the mode's
workload = "+test=shift_workload +seed=11 +period_ns=5"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeregfile_64x64 = 0.2
