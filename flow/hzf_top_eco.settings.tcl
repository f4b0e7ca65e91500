# the ECO'd top keeps every setting of the released top
source flow/hzf_top.settings.tcl
