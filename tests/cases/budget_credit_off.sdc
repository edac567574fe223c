# Budget model check, bad case: the credit of the common clock path turned off

# Time every check without common path pessimism removal, as the top's budget checks were timed before release 1.3
sta::set_crpr_enabled 0
