# Shift at 200 MHz with random fill in every chain. The window starts once
# every chain has been filled, and the SRAMs are held off.
[power]
mode = "shift"
workload = "test=shift_workload,seed=11"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeram_256x64 = 0.2
