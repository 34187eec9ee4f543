# Image selection, sourced by the flow scripts: IMAGE=golden (default) or field
export IMAGE=${IMAGE:-golden}
case "$IMAGE" in
    golden) ATOMICS=0 ;;
    field)  ATOMICS=1 ;;
    *) echo "image: IMAGE must be golden or field, not '$IMAGE'" >&2; exit 2 ;;
esac
