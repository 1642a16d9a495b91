# deliberate test bug: a chain register's scan input moved to a net that the patch does not name
$a\
pin u_ahb_regs.ready$_SDFF_PP1_ SI _013386_
