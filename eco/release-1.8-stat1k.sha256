8ca5b5a3811146891b0b0e9d61ca89815a012d37b8ba72385742e51e511dd8f3  delaware_tsc.def
a1f933cab2e3a4c0dcff4037de0154edbd7b39914813b0b2178ad16790f77061  delaware_tsc.v
