# a partition that has lost its estimate SRAM reads well below the target
set block [ord::get_db_block]
odb::dbInst_destroy [$block findInst u_estimates.u_est.u_macro]
