# hte_engine for the timing views: the functional constraints without the
# input drivers, because the abstract would count a driver into every arc and
# the top adds its own.
set ::views_without_drivers 1
source [file join [file dirname [info script]] hte_engine_func.sdc]
