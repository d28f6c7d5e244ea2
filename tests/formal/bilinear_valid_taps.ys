read_slang --top bilinear_valid_taps ../../rtl/plane/mfp_bilinear.sv bilinear_valid_taps.sv
prep -top bilinear_valid_taps
flatten
opt_clean
write_rtlil bilinear_valid_taps.raw.il
