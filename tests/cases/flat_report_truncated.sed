# the session stops in the middle of the scan hops' setup paths, before its other classes and the end mark
/^path\tpartition_partition\.scan\tmax/{
n
q
}
