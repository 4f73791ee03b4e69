# Moves one macro east, given as -v instance=NAME -v east_um=DISTANCE,
# leaving its rows, halo and pins where the floorplan put them.
/^UNITS DISTANCE MICRONS [0-9]+ ;/ {
    units = $4
}
$1 == "-" && $2 == instance && /\+ (PLACED|FIXED) \(/ {
    if (!units) {
        print "def_move_macro: no UNITS line before the components" > "/dev/stderr"
        unusable = 1
        exit 1
    }
    for (field = 1; field < NF; field++) {
        if ($field == "(") {
            $(field + 1) += east_um * units
            break
        }
    }
    moved = 1
}
{ print }
END {
    if (unusable) {
        exit 1
    }
    if (!moved) {
        print "def_move_macro: no placed instance " instance " found" > "/dev/stderr"
        exit 1
    }
}
