/^set engine_srams /,/^}$/d
