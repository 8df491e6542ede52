# Liberty copy with the setup constraints of pin `port` raised by `delay`

/^ *pin\("/ {
    inside = index($0, "pin(\"" port "\")") > 0
}

inside && /timing\(\)/ {
    setup = 0
}

inside && /timing_type *: *setup_/ {
    setup = 1
}

inside && setup && /values\("/ {
    start = index($0, "\"")
    rest = substr($0, start + 1)
    stop = index(rest, "\"")
    count = split(substr(rest, 1, stop - 1), numbers, ",")
    list = ""
    for (i = 1; i <= count; i++) {
        list = list (i > 1 ? ", " : "") sprintf("%.5f", numbers[i] + delay)
    }
    $0 = substr($0, 1, start) list substr(rest, stop)
}

{
    print
}
