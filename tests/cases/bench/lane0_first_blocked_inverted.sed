s/^\( *assign first_blocked = \)l2_health_read && first_valid && /\1((LANE == 0) ^ (l2_health_read \&\& first_valid)) \&\& /
