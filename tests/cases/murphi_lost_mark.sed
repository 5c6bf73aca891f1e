/-- an opening of the old list still in A2 or A3 must not record its way here/{
n
n
s/a\[i\]\.lost := true;/a[i].lost := false;/
}
