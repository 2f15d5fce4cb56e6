# no fences in the first trial of the compact outline: the column's logic is placed freely
utl::info FLW 12 "compact outline: no regions"
