$1 == "chain" {
    target = ($2 == chain)
    if (target) {
        $6 = $6 - 1
        $7 = $6 % 2 ? "odd" : "even"
    }
    print
    next
}

target && drop {
    target = 0
    next
}

{ print }
