source flow/clt_top/settings.tcl
