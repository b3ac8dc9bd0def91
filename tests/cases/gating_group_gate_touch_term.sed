/|| ((mark_invalid || mark_speculative) \&\& mark_set\[5:3\] == 3'(g))$/{
N
s/\n *|| (touch_valid \&\& touch_set\[5:3\] == 3'(g));/;/
}
