# Clock tree hook of the final top: the base's, and the spare flops hung on the tree once it stands

source $env(BASE_CTS_HOOK)
source flow/spare_clock.tcl
