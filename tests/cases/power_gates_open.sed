/ICGx[0-9]*_ASAP7_75t_[RLS]* \\\(u_slice_gate\|u_rays\.g_ray\[[0-9]*\]\.u_gate\)\.u_icg /s/(\.ENA([^)]*)/(.ENA(1'b1)/
