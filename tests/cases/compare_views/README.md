Hand-written: a two-pin abstract and its pin order, with copies that change
only antenna figures, add an obstruction, change the outline, move one pin or
are cut short, for tests/compare_views.
