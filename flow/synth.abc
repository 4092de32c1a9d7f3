strash
dch -f
map -B 0.9
topo
stime -c
upsize -c
dnsize -c
stime -c
