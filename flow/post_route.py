# nextpnr runs one --post-route script, so this one runs both routed-design checks in its context.
exec(open("flow/crossings.py").read())
exec(open("flow/phase_paths.py").read())
