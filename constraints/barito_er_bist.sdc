set sdc_mode bist
source [file join [file dirname [info script]] barito_er.sdc]
