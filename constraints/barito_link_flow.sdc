set sdc_mode flow
source [file join [file dirname [info script]] barito_link.sdc]
