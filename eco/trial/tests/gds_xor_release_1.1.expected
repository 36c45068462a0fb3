outside: 64/16 nwell pin
outside: 64/20 nwell
outside: 65/20 diff
outside: 66/20 poly
outside: 66/44 licon
outside: 67/16 li1 pin
outside: 67/20 li1
outside: 81/23 diode area
outside: 93/44 nsdm
outside: 94/20 psdm
outside: 95/20 npc
outside: 122/16 pwell pin
outside: 236/0 cell boundary
