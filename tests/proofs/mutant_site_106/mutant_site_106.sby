[tasks]
spacing
spacing_fail
prove
fail

[options]
spacing: mode prove
spacing_fail: mode bmc
spacing_fail: depth 40
prove: mode prove
prove: depth 2
fail: mode bmc
fail: depth 40

[engines]
spacing: abc pdr
spacing_fail: smtbmc
prove: smtbmc
fail: smtbmc

[script]
spacing: read_slang trig_table.sv corr_lane.sv dmrs_corr.sv loop_energy.sv loop_peak.sv loop_phase_shadow.sv loop_cordic.sv loop_filter.sv freq_loop_shadow.sv peak_spacing.sv
spacing_fail: read_slang -DFAIL_DEMO trig_table.sv corr_lane.sv dmrs_corr.sv loop_energy.sv loop_peak.sv loop_phase_shadow.sv loop_cordic.sv loop_filter.sv freq_loop_shadow.sv peak_spacing.sv
spacing: prep -top peak_spacing
spacing_fail: prep -top peak_spacing
prove: read_slang loop_energy.sv loop_peak.sv loop_phase_shadow.sv loop_cordic.sv loop_filter.sv freq_loop_shadow.sv mutant_site_106.sv
fail: read_slang -DFAIL_DEMO loop_energy.sv loop_peak.sv loop_phase_shadow.sv loop_cordic.sv loop_filter.sv freq_loop_shadow.sv mutant_site_106.sv
prove: prep -top mutant_site_106
fail: prep -top mutant_site_106
prove: cutpoint freq_loop_shadow/u_peak loop_phase_shadow/w:vector_x loop_phase_shadow/w:vector_y
fail: cutpoint freq_loop_shadow/u_peak loop_phase_shadow/w:vector_x loop_phase_shadow/w:vector_y
memory_map
opt_clean
async2sync

[files]
trig_table.sv
corr_lane.sv
dmrs_corr.sv
loop_energy.sv
loop_peak.sv
loop_phase_shadow.sv
loop_cordic.sv
loop_filter.sv
freq_loop_shadow.sv
peak_spacing.sv
mutant_site_106.sv
