source [file join [file dirname [info script]] marina_trg_flow.sdc]
