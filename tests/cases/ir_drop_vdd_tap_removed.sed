# The first TopMetal1 tap of VDD is taken out, so the rail has four feed points.
/^ *- VDD + NET VDD /{
n
N
N
/+ PORT\n *+ LAYER TopMetal1 [^\n]*\n *+ FIXED /d
}
