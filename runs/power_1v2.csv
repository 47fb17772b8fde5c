# Release 1.2's power over the workload window, sign-off's power check on the release build (176c1b6), runs/power_1v2.rst
grade,level,power_mw,macro_power_mw,from_ns,to_ns
850,slice,16.554,10.878,2435,7139
850,top,83.353,76.261,2457,7161
1ghz,slice,19.531,12.891,2096,6096
1ghz,top,98.192,89.979,2096,6096
