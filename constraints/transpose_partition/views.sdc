# Transpose partition, functional mode without input drivers, for its timing views
set ::views_without_driver 1
source [file join [file dirname [info script]] func.sdc]
