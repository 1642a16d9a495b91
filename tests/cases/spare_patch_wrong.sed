# deliberate test bug: the lock register's reset input taken from the format error
/^pin spare_c29_nor2_0 B /s/ [^ ]*$/ _013387_/
