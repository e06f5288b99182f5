# The functional constraints with scan_en left free, so that the flow repairs hold on shift paths.
set scan_en_free 1
source [file join [file dirname [info script]] vsr_func.sdc]
unset scan_en_free
