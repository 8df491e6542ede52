# Spare cells of both grades (um unless noted)

# One group: cell and count, largest first when placed
set spare_group {
    SDFHx1 2
    ICGx1 1
    XOR2x1 1
    AO22x1 1
    NAND2x1 2
    NOR2x1 2
    AND2x2 1
    OR2x2 1
    BUFx2 1
    INVx1 2
    TIEHIx1 1
    TIELOx1 1
}
set spare_flavour R
set spare_tie TIELOx1

# Groups on a grid over the core
set spare_columns 8
set spare_rows 5

# Rows searched for free sites above and below a grid point
set spare_search 10.0
