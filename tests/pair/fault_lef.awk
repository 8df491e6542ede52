# Faulty copy of an abstract LEF: pin moved by dx um, or its column blocked

$1 == "SIZE" {
    height = $4
}
$1 == "PIN" && $2 == pin {
    inside = 1
}
inside && $1 == "LAYER" {
    layer = $2
}
inside && $1 == "RECT" {
    if (action == "move") {
        $0 = sprintf("        RECT  %.3f %s %.3f %s ;", $2 + dx, $3, $4 + dx, $5)
    } else if (first == "") {
        first = sprintf("     RECT  %s 0 %s %s ;", $2, $4, height)
        first_layer = layer
    }
}
$1 == "END" && $2 == pin {
    inside = 0
}
{
    print
}
$1 == "OBS" && action == "block" {
    printf "    LAYER %s ;\n%s\n", first_layer, first
}
