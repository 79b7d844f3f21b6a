# ----------------------------------------------------------------------
# spares_used.tsv: spare cells that the release 1.2 change connects
# ----------------------------------------------------------------------
# instance	controller	role	cell
spare_dfi_01	dfi	test_mode_sync_stage1	SDFHx1_ASAP7_75t_R
spare_dfi_02	dfi	test_mode_sync_stage2	SDFHx1_ASAP7_75t_R
spare_dfi_23	dfi	gate_open_inverter	INVx3_ASAP7_75t_R
spare_noc_01	noc	test_mode_sync_stage1	SDFHx1_ASAP7_75t_R
spare_noc_02	noc	test_mode_sync_stage2	SDFHx1_ASAP7_75t_R
spare_noc_23	noc	gate_open_inverter	INVx3_ASAP7_75t_R
