set sdc_mode func
source [file join [file dirname [info script]] barito_er.sdc]
